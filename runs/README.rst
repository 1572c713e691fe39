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
