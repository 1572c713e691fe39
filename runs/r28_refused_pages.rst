r28: the ingress pages after refused and dropped frames
=======================================================

Run r28 adds the own case ``refused_pages`` of the locked bench (commit
32495fe) and runs it on this RTL, on every level's RTL, in each level's
sign-off coverage and mutant checks, in the port comparison, and on five
copies of the RTL with one line changed. No RTL, constraint or layout file
changed, and no layout was run. The folder ``runs/r28`` holds the outputs.

The case
--------

A copy of the RTL whose ``forward_now`` (``rtl/fcib_ingress.sv``) lacks
``&& !df_ctl[6]`` stages every ESP frame. It passed the twelve locked cases
and df_ctl. Each such frame still gives its ERROR UNSUPPORTED, but its
pages are never freed, and once they are used up ingress stops taking
frames (the first row of the table below).

``refused_pages`` (``tests/gen_cases.py``, expected outputs from the model)
offers 110 FCP_DATA frames of 200 bytes, one page each, at full rate while
the link holds its credits, and then checks that fc_ready stays 0 and how
many frames were taken at fc_. From reset this RTL takes 98 at the base's
period: 94 held when fewer than 27 of the 120 ingress pages are free, one
that left as a packet on the credits in hand (the stream's packet count at
that point, read in a probe), and three that started before fc_ready fell.
The case repeats the fill after each group of frames below, and each fill
must take 98 again:

* 24 ESP frames of one to nine pages, DF_CTL 0x40, 0xC0, 0x4C and 0x7F,
  FCP_RSP and FCP_DATA;
* 24 frames with fc_err, 10 to 2,112 bytes of data field, so in the first
  beat and after several;
* 24 frames over 2,112 bytes, with optional headers longer than the data
  field in the first beat and after it, or FCP_DATA with no payload;
* 24 frames that an exchange check drops after staging (unknown exchange,
  wrong SEQ_CNT, wrong offset), among good ones;
* 140 one-beat ESP FCP_RSP frames in a row, more than the ingress pages.

Each fill first waits 1,000 cycles. A dropped frame's pages come back when
the packet builder releases them, which may follow its ERROR: without the
wait, the fill after the exchange drops took 96. The case ends with a
counter snapshot. It takes 71.4 us of simulated time of the bench's 100 us
watchdog at the base's period, and about 5 s to run.

The case on copies of the RTL
-----------------------------

Each copy changes one line; the locked bench is built on the copy with
``make own-cases`` (then named ``df-ctl``) and the copy as tree, and run on
refused_pages, df_ctl and the twelve locked cases at the base's period
(``runs/r28/fault_copies.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - line changed
     - result
   * - ``forward_now`` without ``&& !df_ctl[6]`` (ESP frames staged)
     - refused_pages BENCH FAIL: the fill after the 24 ESP frames takes 10
       frames, 88 fewer; after the 140 ESP frames, 7 of them are taken and
       ingress stops (frames sent 653 of 786, then the watchdog). df_ctl and
       the twelve locked cases pass.
   * - ``bad_now`` without ``pin_err`` (fc_err frames staged)
     - refused_pages BENCH FAIL, the fill after the fc_err frames 72
       frames short; the locked errors case fails too
   * - ``bad_now`` without ``oversize_now``
     - refused_pages BENCH FAIL, the fill after the oversize group 58
       frames short; df_ctl and the twelve locked cases pass
   * - ``fcib_xqe.sv`` ``frame_job`` at 0 for a frame that fails a check
       (no drop job)
     - refused_pages BENCH FAIL, the fill after the exchange drops 60
       frames short; the locked errors case fails too
   * - ``bad_now`` without its length term (frames whose optional headers
       reach the end of the data field staged)
     - every case passes. Such a frame writes no byte and takes no page
       either way. A probe with the engine held by a FRAME_OUT at a held
       dsc_out, counting frames taken, gave the same count on this RTL
       and on the copy.

The case on this RTL
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``make df-ctl`` at 32495fe's content (now ``make own-cases``)
     - df_ctl and refused_pages PASS
   * - each level's copy of the bench (``[[extra_bench]]`` files of its
       toml) built on the level's tree RTL, base period
     - fcib_tx_eco1, fcib_tx_fast, fcib_tx_wide, fcib_tx_revb: both cases
       PASS; the grade's build also passes both at 0.855615 ns
   * - ``signoff run signoff/NAME.toml --only coverage,mutants -j 3``, each
       level (``runs/r28/signoff_function.txt``)
     - refused_pages passed in the coverage and mutant runs of every level.
       fcib_tx, fcib_tx_eco1, fcib_tx_wide and fcib_tx_revb: coverage PASS
       (lines and branches 100%), mutants PASS, 28 of 30 (93.3%) and
       control 20 of 20, with the same two survivors as in r27.
       fcib_tx_fast: coverage and mutants OPEN on the pending reset_timing
       case at the grade's period (DR-23), as in r27; its refused_pages
       runs in both checks passed at 0.855615 ns, and the check drew no
       mutant since the unmutated runs do not all pass.
   * - ``make port-compare VERIF_THREADS=8`` (``runs/r28/port_compare.txt``)
     - PASS, 180 comparisons in 157 s. refused_pages gives equal outputs
       on release 1.0's RTL (baa8b6a) and this one, and on release 1.2's
       patched RTL against the grade's and the derivative's; with QUIET at
       1 it fails the bench on both RTLs alike, as the errors case does,
       since QUIET changes which ERRORs leave.
