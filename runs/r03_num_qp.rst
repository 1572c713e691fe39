r03: NUM_QP at its lower bound
==============================

With the outputs toward the divided clocks moved off their edges and NUM_QP
at 32 (commit baa8b6a), ``make detail`` with 4 threads gave:

.. list-table::
   :header-rows: 1

   * - figure
     - r02, NUM_QP = 64
     - r03, NUM_QP = 32
   * - cells after synthesis
     - 65,273
     - 60,323
   * - registers
     - 16,590
     - 15,466
   * - placed cells
     - 73,554
     - 67,589
   * - utilisation of the L
     - 57.5%
     - 55.6%

Worst slack at SS after detailed placement, with ideal clocks
(``flow/report_clocks.tcl``):

.. code-block:: text

   slack clk_f max 54.5
   slack clk_h max 60.9
   slack clk_q max 32.2
   slack clk_ring max 4350.5

Growth from synthesis to placement is 12% (repair buffers and resizing, taps
not counted). The tree, hold repair and routing add about 10% more (r04),
so the routed design will hold about 74,000 cells, 54% over the planned
48,000, with NUM_QP at its bound. The plan's size stays open.
