r16: the speed grade's benches at its own periods
=================================================

Run r16 runs the locked bench and the patched bench on the RTL of level
``fcib_tx_fast`` at the grade's periods, clk_f at 0.855615 ns and clk_ring
at 10 ns, before the grade's layout is judged. It also extends ``make
port-compare`` to compare the grade's RTL with release 1.2's patched RTL at
those periods. The grade's copy is ``build/fcib_tx_fast/tree`` from ``make
fast-tree`` on commit f755fe7. It holds the eco/ patches and no patch of
the grade's own (fast/ has none yet), so its rtl/ folder is the same text
as that of ``build/fcib_tx_eco1/tree`` (``diff -r`` of the two is empty).
The bench patch eco/quiet_bench.patch was the working tree's during the
run, with the content that commit 9c16e77 then committed.

Bench runs at the grade's periods
---------------------------------

The patched bench ran with ``signoff run signoff/fcib_tx_fast.toml --only
design,bench --out build/signoff/h2-fast-bench -j 3``. The locked bench
(tb/ as committed, with the twelve plusargs of the top design.json,
``+test=ring`` among them) ran through the same sign-off checks, from a
scratch design.json in ``build/verif-h2/locked-fast``. That file is the
grade's design.json with the top design.json's bench entry, and a copy of
signoff/fcib_tx_fast.toml names it. The runs that repeat this are the
locked runs of ``make port-compare`` below, which sign-off's rules judge on
both RTLs (``scripts/bench_runs.py``). Console lines are in
``runs/r16/grade_bench.txt``.

.. list-table:: Bench runs on the grade's RTL at clk_f 0.855615 ns (cycles from FIGURE cycles)
   :header-rows: 1

   * - run
     - patched bench
     - locked bench
   * - test=workload
     - pass, 5,141
     - pass, 5,141
   * - test=mtu
     - pass, 6,567
     - pass, 6,567
   * - test=xfer
     - pass, 26,695
     - pass, 26,695
   * - test=send
     - pass, 10,679
     - pass, 10,679
   * - test=setup
     - pass, 21,555
     - pass, 21,555
   * - test=errors
     - pass, 9,545
     - pass, 9,545
   * - test=flow
     - pass, 15,048
     - pass, 15,048
   * - test=ring_quiet (patched), test=ring (locked)
     - pass, 38,214
     - pass, 8,833
   * - test=queues
     - pass, 49,464
     - pass, 49,464
   * - test=testmode
     - pass, 762
     - pass, 762
   * - test=resets,seed=1
     - pass, 12,466
     - pass, 12,466
   * - test=reset_timing,seed=2,verilator+rand+reset+2
     - **fail**, 20,706
     - **fail**, 20,706

Both benches give 11 of 12 runs passing, so the bench check of
``fcib_tx_fast`` fails. The workload run gives 66.00 clk_f cycles per
frame, exactly at the bench's bar (it fails above 66), and 3 cycles from
credit to beat.

reset_timing rests on the old clock ratio
-----------------------------------------

The failing run stops on one error, the only one in the run (``packets 503
of 503, descriptors 103 of 103, errors 1``)::

  pulse 3 order 0 at 14281.339 ns, first half of clk_f cycle 3 after a dsc_clk edge
  reset: first dsc_clk edge with dsc_in_ready at L+8, descriptor not taken there
  ERROR 14921.8 ns cycle 17432: no descriptor taken at the first dsc_in_ready after the reset

This is the pulse of both resets falling together in the case's last loop,
after which the script asks for the frame and the descriptor to be taken at
the first edge at which fc_ready and dsc_in_ready are 1 (the reset table of
doc/plan.rst, "access in the first cycle after the reset"). The RTL takes
the descriptor at the next dsc_in_ready edge, one dsc_clk period later.
Release 1.2's patched RTL fails the same run at the grade's period in the
same way (``make port-compare`` below). At 0.941176 ns it passes the locked
bench's reset_timing (the tree and patched copy pairs).

The bench can't offer that descriptor early enough at the grade's clock.
Its pulse task returns only when rst_ring_n rises, 40 ns after it falls
(the 4 clk_ring cycle minimum). OP_CUT then waits 8 clk_f cycles, and only
then does the script queue the descriptor. The RTL opens dsc_in_ready a
fixed number of clk_f cycles after rst_n falls, about 54.6 in this run. A
scratch monitor bound into fcib_tx (not committed) showed the same run at
both periods:

.. list-table:: Times from the fall of both resets
   :header-rows: 1

   * - clk_f period
     - rst_ring_n rises
     - earliest descriptor, 40 ns + 8 clk_f
     - dsc_in_ready opens
     - descriptor at that edge
   * - 0.941176 ns (release 1.2)
     - 40.000 ns
     - 47.53 ns
     - 51.440 ns (54.65 cycles)
     - yes
   * - 0.855615 ns (grade)
     - 40.000 ns
     - 46.84 ns
     - 46.743 ns (54.63 cycles)
     - no, valid at the next edge (50.167 ns)

The expectation holds only while 40 ns + 8 periods is shorter than about
54.6 periods, that is for clk_f periods above about 0.858 ns. It is
therefore one of the cases that DR-23 names, which rest on the ratio
between clk_ring and clk_f, and does not point at the RTL. The case and the
bench are unchanged, so the run stays a listed miss at the grade's periods.
The other nine descriptors that the run checks are taken at their first
edge. After the ring-after pulse (order 1) the descriptor also misses its
first dsc_in_ready edge, but the case does not check it there.

Port comparison at the grade's periods
--------------------------------------

``make port-compare`` now depends on ``fast-tree`` and passes
``--grade-design build/fcib_tx_fast/tree/design.json --grade-extra
signoff/fcib_tx_fast.toml`` to ``scripts/compare_ports.py``. Besides the
two existing comparisons, which are unchanged, it builds the locked bench,
the grade's own patched bench and the two extra benches of
signoff/fcib_tx_fast.toml on release 1.2's patched RTL (eco) and on the
grade's RTL (fast). Every run then goes at ``+period_ns=0.855615``, with
QUIET at 0 and again with QUIET at 1, and the port monitor's records of the
two RTLs must be equal at every sampled edge and end at the same time. The
two runs of a pair must also give the same bench verdict. A verdict that
fails on both RTLs alike is printed on the pair's line and counted in a
closing line, but it does not fail the target, since the bench check of
the grade reports it.

QUIET at 1 comes from ``verif/fcib_quiet_preset.sv``, bound into fcib_ring
in both patched RTLs. Under ``+quiet_preset`` it forces the node's QUIET
register to 1 whenever the ring reset is released, up to the next clk_ring
edge, and then releases the force. The register holds 1 from before the
first configuration copy until a ring write changes it. Only ring_quiet
writes QUIET. A QUIET 1 pair fails if either log lacks the preset's line,
and the target fails if QUIET 1 changes no output of any run on the grade's
RTL.

.. list-table:: make port-compare at the grade's periods (``runs/r16/port_compare.txt``)
   :header-rows: 1

   * - comparison
     - pairs
     - result
   * - release 1.0 RTL and this tree, 0.941176 ns (unchanged)
     - 16
     - 16 equal
   * - this tree and the patched copy, locked bench, 0.941176 ns (unchanged)
     - 12
     - 12 equal
   * - eco and fast, QUIET 0, locked 12, patched 12, extra 4
     - 28
     - 28 equal, both RTLs fail reset_timing of both benches
   * - eco and fast, QUIET 1, locked 12, patched 12, extra 4
     - 28
     - 28 equal

QUIET at 1 changed the outputs of 6 of the 28 runs: errors of both benches
and both snapshot_reset seeds (no ERROR for FC_ERR drops, first at 809 ns
and 363 ns), and locked ring and ring_quiet (QUIET reads 1 at 449 ns). The
other 22 runs send no frame with fc_err and never read QUIET, so their
outputs stay as at QUIET 0. Under QUIET 1, eight runs fail their bench on
both RTLs alike, because the benches expect QUIET at 0. These are errors
and reset_timing of both benches, locked ring, ring_quiet and both
snapshot_reset seeds. Where a bench waits for ERROR descriptors that never
come, the run ends at the bench's watchdog (100 us, or 60 us for
snapshot_reset). Sample lines::

  compare: locked test=ring at 0.855615 ns, QUIET 0 (eco and fast): equal, 16929 output changes up to 7591008 ps, both BENCH PASS
  compare: patched test=ring_quiet at 0.855615 ns, QUIET 1 (eco and fast): equal, 187746 output changes up to 100000000 ps, both fail the bench (BENCH FAIL)
  compare: QUIET at 1 changed the outputs of 6 of 28 runs on the fast RTL
  compare: PASS  all 16 runs give equal outputs on the reference and candidate RTLs, all 12 runs of the locked bench on the candidate and eco RTLs, and all 56 grade runs at 0.855615 ns on the eco and fast RTLs

.. list-table:: Time of make port-compare, 3 jobs, with about 13 other threads busy on the machine
   :header-rows: 1

   * - figure
     - before (f755fe7's script)
     - after
   * - wall time
     - 17.9 s
     - 88.0 s
   * - CPU time (user)
     - 39.7 s
     - 211.3 s
   * - builds, runs
     - 7, 44
     - 14, 156

The two times were taken one after the other from empty output folders.
The 112 new runs take most of the added time. The longest are the QUIET 1
runs that end at the bench's watchdog (errors, ring and ring_quiet took 7
to 8 s each when run alone), so the QUIET 1 runs are started first.

Failure demonstration
---------------------

Each line is one ``make port-compare`` into its own folder under
``build/verif-h2/demo``, with the scratch inputs written there. None of them
is committed.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - a copy of the grade's tree whose design.json names its own rtl/,
       with ``cfg_fc_err <= 1'b0`` in place of ``cfg_fc_err <=
       config_hold_quiet`` in fcib_ring_engine (``COMPARE_GRADE_DESIGN``)
     - FAIL, 7 of 84: patched ring_quiet at QUIET 0, and locked errors,
       locked ring, patched errors, ring_quiet and both snapshot_reset
       seeds at QUIET 1 (``differs at 809349 ps, dsc_out_data: eco
       128'h0000..., fast 128'h45600001...``). At QUIET 0 the locked
       bench did not see it.
   * - a grade design.json that does not exist
     - FAIL, ``cannot read build/verif-h2/demo/none/design.json``
   * - ``--timeout 2``, so the longer runs are stopped
     - FAIL, 15 of 84: ``the eco run failed: no end after 2 s`` on each
       cut run, and QUIET 1 changed the outputs of 0 of the 19 runs left
   * - a preset whose plusarg is never given
     - FAIL, 29 of 84: ``no 'quiet preset: QUIET at 1' line in the eco and
       fast log`` on all 28 QUIET 1 pairs, and ``the QUIET preset changed
       no output in any run``
   * - a preset that forces QUIET to 0
     - FAIL, ``the QUIET preset changed no output in any run`` (all 84
       pairs equal)

A record that lacks its end line fails with "has no end line: the run did
not finish". That path ran only with the first version of the script
during r16, before a stopped run was reported by its timeout instead.

Not run, and weaknesses
-----------------------

- Today the grade's RTL is release 1.2's patched RTL, so equality at the
  grade's period is expected. The comparison only tests a change once a
  patch exists in fast/. The mutant demonstration is the only evidence so far
  that it finds one.
- reset_timing with ``+verilator+rand+reset+2`` starts from random values
  that depend on each build's variables. Two identical RTLs draw the same
  values. A grade patch that adds or reorders state could change the draw,
  and the two records could then differ before the power-on reset acts.
  This has not been seen because the two RTLs are identical.
- A pair whose runs both fail the bench passes the comparison. The failure
  is printed and also fails sign-off's bench check of the grade, but
  ``make port-compare`` itself stays green on it.
- QUIET 1 changes the stimulus' effect in 6 runs only. The other 22 show
  that QUIET 1 changes nothing there, on both RTLs.
- The preset forces an internal register, which is outside what a driver
  can do. The ring write path to QUIET is compared only where ring_quiet
  uses it.
- Not run at the grade's periods: gate-level simulation, coverage and
  mutants, ``make randomstart``, ``make xcheck`` and the scan shift
  simulation. The benches ran in Poppy's verilate for the comparison and in
  sign-off's Verilator for the bench check.
- The release 1.0 comparison and the tree and patched copy comparison still
  run at 0.941176 ns only, as before.
