Runs
====

Each row is one run of the flow on the commit named, from a clean build
folder, with 4 or 6 threads up to r04 and 8 from r05. Slack is the worst setup slack at the slow
corner (SS, 0.63 V, 100 C) with 5% derate, 10% on the macros, and the
uncertainties of the limits; before the clock tree it is taken with ideal
clocks. Cells count standard cells without taps, fill or macros.
Utilisation is of the L: cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells, synthesis / placed
     - utilisation
   * - r01
     - 5966626
     - detailed placement
     - -27 (synthesis estimate)
     - 
     - not timed
     - not routed
     - not routed
     - 112,552 / not counted
     - 77.6%
   * - r02
     - 96f2f69
     - detailed placement
     - +34.6
     - 0
     - not timed
     - not routed
     - not routed
     - 65,273 / 73,554
     - 57.5%
   * - r03
     - baa8b6a
     - detailed placement
     - +32.2
     - 0
     - not timed
     - not routed
     - not routed
     - 60,323 / 67,589
     - 55.6%
   * - r04
     - RTL of 96f2f69's engine, flow before this landing
     - routed, sign-off timing
     - +64 (func SS)
     - 
     - +7 (func FF), -57 (shift SS)
     - 0
     - 0
     - 65,405 / 86,465
     - not measured
   * - r05
     - fd897ee
     - routed, sign-off by group
     - +69 (func SS)
     - 0
     - +9 (func FF), +4 (shift FF)
     - 0
     - 0
     - 60,301 / 67,589
     - 57.1% routed
   * - r06
     - outline 253 by 248 um
     - routed
     - +58.6 (placed, ideal clocks)
     - 0
     - not signed off
     - 0
     - not run
     - 60,301 / 68,057
     - 51.9% placed
   * - r07
     - 9fa126d
     - whole sign-off, SIGNOFF PASS
     - +79 (func SS)
     - 0
     - +9.3 (func FF), +3.5 (shift FF)
     - 0
     - 0
     - 60,301 / 68,658
     - 53.3% routed
   * - r08
     - ecf825f
     - whole sign-off, SIGNOFF PASS
     - +72 (func SS)
     - 0
     - +14.7 (func FF), +3.8 (shift FF)
     - 0
     - 0
     - 60,301 / 68,658
     - 54.1% routed
   * - r09
     - 9273878
     - whole sign-off, SIGNOFF PASS
     - +84 (func SS)
     - 0
     - +13.8 (func FF), +9.6 (shift FF)
     - 0
     - 0
     - 60,301 / 68,658
     - 54.1% routed
   * - r10
     - 5aca744
     - whole sign-off, SIGNOFF PASS; release run
     - +80 (func SS)
     - 0
     - +9.2 (func FF), +8.3 (shift FF)
     - 0
     - 0
     - 60,301 / 68,658 (75,167 routed)
     - 53.0% routed
   * - r11 t1
     - e55ef54
     - routed; sign-off slack, electrical, power, clocks pass
     - +102 (func SS)
     - 0
     - +6.1 (func FF), +2.9 (shift FF)
     - 0
     - 0
     - 47,462 / 54,859 (60,554 routed)
     - 53.3% routed
   * - r11 t3
     - e80f5d8
     - routed; sign-off slack, electrical pass
     - +96 (func SS)
     - 0
     - +4.8 (func FF), +1.4 (shift FF)
     - 0
     - 0
     - 47,462 / - (57,706 routed)
     - 52.9% routed
   * - r11 t5
     - b673d99
     - whole sign-off, SIGNOFF FAIL (rtl)
     - +51 (func SS)
     - 0
     - +5.7
     - 0
     - 0
     - 47,462 / - (55,589 routed)
     - 52.8% routed
   * - r11
     - e0c8495
     - whole sign-off, SIGNOFF FAIL (clocks: slew at 20 flops)
     - +46 (func SS)
     - 0
     - +7.6 (func FF), +6.2 (shift FF)
     - 0
     - 0
     - 47,462 / 53,870 (57,099 routed)
     - 53.0% routed
   * - r12 t6
     - 8f8350a
     - sign-off clocks, slack, electrical
     - +46 (func SS)
     - 0
     - +4.6 (shift FF)
     - 0
     - not run
     - 47,462 / 53,870 (56,397 routed)
     - not measured
   * - r12
     - 988e740
     - whole sign-off, SIGNOFF PASS; release 1.1
     - +46 (func SS)
     - 0
     - +6.1 (func FF), +7.1 (shift FF)
     - 0
     - 0
     - 47,462 / 53,870 (59,361 routed)
     - 53.4% routed
   * - r13
     - 216f864
     - whole sign-off and release run, SIGNOFF PASS; base of release 1.2
       with 600 spares
     - +69 (func SS)
     - 0
     - +6.0 (func FF), +7.9 (shift FF)
     - 0
     - 0
     - 47,462 / 55,027 (60,272 routed)
     - 53.6% routed
   * - r14
     - d05ec16
     - metal-only change on r13 (QUIET), level fcib_tx_eco1: whole sign-off
       SIGNOFF PASS; release 1.2
     - +69 (func SS)
     - 0
     - +5.8 (func FF), +7.9 (shift FF)
     - 0
     - 0
     - 47,326 synthesis of the patched copy; 60,272 routed, 29 spares used
     - 53.6% routed
   * - r15
     - 9c16e77
     - QUIET's missing cases in the patched bench, on the patched RTL at
       both clk_f periods; mutants again
     - 
     - 
     - 
     - 
     - 
     - bench only
     - 
   * - r16
     - 03807b5
     - both benches on the grade's RTL at 855.615 ps; port comparison at
       the grade's period
     - 
     - 
     - 
     - 
     - 
     - bench only
     - 
   * - r17
     - f755fe7
     - the speed grade's first layout (fcib_tx_fast): whole sign-off,
       setup and hold met; clk_f insertion 367.1 ps over the 350 target
     - +53 (func SS)
     - 0
     - +4.5 (func FF)
     - 0
     - 0
     - 47,327 / 55,687
     - 52.6% routed
   * - r18
     - f755fe7 and a setting
     - r17 with no skew on purpose in the tree builder: tree unchanged,
       dropped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r19
     - 9f02369
     - the grade with the clk_f tree aimed 15 ps ahead: whole sign-off
       passes every layout check, bench open on the locked reset_timing
       case (DR-23); release 1.3
     - +55 (func SS)
     - 0
     - +4.1 (func FF), +8.2 (shift FF)
     - 0
     - 0
     - 47,327 / 55,805
     - 52.6% routed
   * - r20
     - 2fdc5c3
     - the derivative's first layout, density 0.50: whole sign-off fails
       clock slew at TT (60.6 ps), its chain-end crossing entry and the
       views, committed after it began
     - +118.3 (func SS)
     - 0
     - +2.6 (func FF)
     - 55
     - 0
     - 47,546 / 57,263
     - not measured
   * - r21
     - bb397fd
     - r20 with the fc_ input registers clocked ahead: routed, clk_f
       insertion 357.5 ps over its target (measure only)
     - +54.3 (global route)
     - 0
     - not signed off
     - 203
     - 0 router markers
     - 47,546 / 56,706
     - 52.4% routed
   * - r22
     - f87b224
     - the derivative at density 0.62, clk_f aimed 15 ps ahead: whole
       sign-off PASS; release 1.4
     - +105.2 (func SS)
     - 0
     - +7.2 (func FF), +8.3 (shift FF)
     - 109
     - 0
     - 47,546 / 56,981
     - 52.4% routed

   * - r23
     - 7dd6432
     - revision B: scan_en timed as shift does, hold on extracted wires
       alone, trees balanced after routing, chains by leaf; whole sign-off
       OPEN on cell power; release 1.5
     - +117.6 (func SS)
     - 0
     - +7.3 (func FF), +6.2 (shift FF)
     - 54
     - 0
     - 47,338 / 54,483
     - 52.3% routed

   * - r24
     - f2e46d2
     - every level laid out again on the repaired ring node, SEND credit
       and test-mode RTL; whole sign-offs OPEN (the locked reset_timing
       case on every level, revision B's cell power); figures here are the
       base's
     - +38.3 (func SS)
     - 0
     - +6.9 (func FF), +4.1 (shift FF)
     - 16
     - 0
     - 47,339 / 57,767
     - 52.9% routed

   * - r25
     - 7aae74e
     - one make signoff of all five levels from a clean clone; base,
       change and derivative SIGNOFF PASS, grade OPEN on DR-23, revision B
       OPEN on cell power and laid out anew (its hold budget misses two
       classes); figures here are revision B's
     - +132.3 (func SS)
     - 0
     - +6.9 (func FF), +0.1 (shift FF)
     - 114
     - 0
     - 47,374 / 54,474
     - 52.3% routed

   * - r26
     - b8ca5ea
     - one make signoff of all five levels from a clean clone; base,
       change and derivative SIGNOFF PASS, grade OPEN on DR-23, revision B
       OPEN on cell power, its hold budget met with RVT launch registers;
       figures here are revision B's
     - +132.3 (func SS)
     - 0
     - +7.9 (func FF), +1.7 (shift FF)
     - 114
     - 0
     - 47,374 / 53,895
     - 52.2% routed

Records of the runs that decided something:

.. toctree::

   r01_first_synthesis
   r02_engine_rework
   r03_num_qp
   r04_first_route
   r05_first_signoff
   r10_hold_closure
   r10_mutants
   r11_clock_gating
   r12_release_1_1
   r13_release_1_2_base
   r14_release_1_2
   r15_quiet_cases
   r16_grade_bench
   r19_release_1_3
   r22_release_1_4
   r23_release_1_5
   r24_repairs
   r25_signoff
   r26_signoff
