Runs
====

Each row is one run of the flow on the commit named, from a clean build
folder, with 4 or 6 threads. Slack is the worst setup slack at the slow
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

Records of the runs that decided something:

.. toctree::

   r01_first_synthesis
   r02_engine_rework
   r03_num_qp
   r04_first_route

Run r05 (commit of this landing's last flow change, ``FLOW_THREADS=8 make
layout`` on the RTL of baa8b6a, then ``signoff run --only
slack,electrical,clocks``): routed with 0 router markers, 75,372 cells after
routing (about 7,200 hold buffers); func setup WNS +69, +216 and +240 ps at
SS, TT and FF; func hold +27, +17 and +9 ps; shift hold +12, +7 and +4 ps;
mean clock arrival at SS 294, 300 and 298 ps for clk_f, clk_h and clk_q;
clock-pin slew 36.9 ps at TT; port skew at most 17 ps. All 36 slack, 13
electrical and 19 clock items passed. Routing, DRC, LVS, power and IR were
not run; OpenROAD's bare drt::check_drc reports 666 markers between nets on
the final DEF, not yet judged by sign-off's routing check.
