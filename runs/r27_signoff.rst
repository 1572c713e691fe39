r27: the df_ctl case in every level's sign-off
==============================================

Run r27 signs off all five levels with one ``make signoff`` from a clean
clone of commit a45aba1, with an empty build folder and an empty HOME
(``runs/r27/make_signoff.txt``). Against r26's commit, a45aba1 adds the own
case ``df_ctl`` of the locked bench as an ``[[extra_bench]]`` of every
level, a model test, ``make df-ctl`` and its CI step. The layout scripts,
settings and sources are r26's, and every layout used 8 threads.

The df_ctl case
---------------

The locked cases set no DF_CTL bit 7. A copy of the RTL whose
``forward_now`` (``rtl/fcib_ingress.sv``, line 200) reads bit 7 for bit 6
passed every CI test. The case ``df_ctl`` (``tests/gen_cases.py``, expected
outputs from the model) sends, on one QP at MTU 1,024:

* 12 FCP_DATA frames whose DF_CTL sets bits 7, 3 or 2, alone and beside
  the network, association and device headers (0x80, 0x04, 0x08, 0x0C,
  0x84, 0x88, 0x8C, 0xB3, 0xAD, 0x1E, 0xBF, 0x9E), back to back on the
  eight ports;
* four frames that bit 6 refuses (0xC0, 0x4C, 0xFF, 0x40), each followed by
  a good frame with bit 7 set;
* two FCP_XFER_RDY frames (0x80, 0x8D) and three FCP_RSP frames (0x80 and
  0x8E to dsc_out, 0xC0 refused);
* two READ completions and a counter snapshot.

It expects 21 packets and 8 descriptors out, with 25 frames in and 5 drops
and errors. The interface specification now says that bits 7, 3 and 2 are
not read (*fcib_tx interface*, FC ingress).

.. list-table:: The case on this RTL and on the copy
   :header-rows: 1
   :widths: 34 66

   * - run
     - result
   * - ``make df-ctl``, this RTL
     - PASS: packets 21 of 21, descriptors 8 of 8, errors 0
   * - ``make df-ctl DF_CTL_OPTIONS="--tree COPY"``, the copy
     - BENCH FAIL: wrong payload bytes from packet 0 on (byte 36 of the
       first packet, the first payload byte after the RETH); packets 15
       of 21, descriptors 1 of 8, frames sent 12 of 25, then the watchdog
   * - ``make port-compare COMPARE_OPTIONS="--candidate-tree COPY"``
     - 1 of 175 comparisons fails, the df_ctl run on the copy; the errors
       case, with two ESP frames, gives outputs equal cycle by cycle to
       release 1.0's RTL; the nine listed pairs differ as listed
   * - the locked errors, mtu and flow cases on the copy
     - BENCH PASS each
   * - ``tests/test_model.py``, a copy of the model that refuses on bit 7
     - both the new model test and the df_ctl case's currency test fail

The runs on the copy were made in a working tree holding a45aba1's tests
and scripts; the copy is rtl/, models/ and design.json with that one line
changed, and the model's copy reads 0x80 for 0x40 in its refusal.

Sign-off
--------

``make -j 3 signoff SIGNOFF_ARGS="--record -j 3"`` ran from 03:46 to 06:50
UTC (183 minutes; r26 took 135). It laid out all five levels, wrote their
views, ran each level's whole sign-off with ``--record`` and then the
level's own checks:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - level
     - sign-off
     - own checks
   * - ``fcib_tx``
     - SIGNOFF PASS, 29 passed
     - all passed; skew over every clock pin open (pending)
   * - ``fcib_tx_eco1``
     - SIGNOFF PASS, 29 passed
     - all passed; skew open as above
   * - ``fcib_tx_fast``
     - SIGNOFF OPEN, 25 passed; open: bench, coverage, mutants, gatesim
       (the reset_timing case at the grade's period, DR-23)
     - all passed; skew open
   * - ``fcib_tx_wide``
     - SIGNOFF PASS, 29 passed
     - all passed; skew open, clk_f at FF too
   * - ``fcib_tx_revb``
     - SIGNOFF OPEN, 28 passed; open: goals (cell power 21.926 mW against
       21.7 mW)
     - all passed, the hold budget included; skew open

::

   make signoff: all passed, open with pending rows: fcib_tx_revb fcib_tx_fast

The routed DEFs came out as r26's (6efcc5ba, 8dac0822, 060eef42, b0b56aa1,
42a3cd8d). The figures of ``scripts/run_figures.py`` equal
``runs/r26/figures_*.txt`` line for line on all five levels, and
``--record`` left ``runs/signoff.csv`` unchanged. The excerpt holds the
same lines as r26's but for their order, times and the cell power row's
reason text.

Sign-off runs an extra bench in its coverage and mutant checks, not in
gatesim. The df_ctl run passed in both checks on every level, the grade
included (packets 21 of 21, descriptors 8 of 8). Lines and branches are
100% on every level but the grade, and mutants 28 of 30 (93.3%) and control
mutants 20 of 20, with the two survivors of earlier runs
(``u_stg.queue_count[1]`` inverted and ``u_xqe.qps_re`` stuck at 1). The
draw holds no mutant of ``forward_now``.

CI (``.ci/run``) on a clean clone of a45aba1 with an empty HOME: 24 passed,
0 failed, in 1,880 s (31 minutes).
