r04: first clock trees and routing
==================================

These runs took the netlist of the first engine rework (65,405 cells after
synthesis, NUM_QP = 64) through the new stages ``cts``, ``timing``, ``grt``,
``route``, ``fill`` and ``final`` on 4 and 8 threads. They decided the
structure of the clock trees and of the pins; their figures are older than
the current RTL.

Clock trees. Without ``-clk_nets`` the tree builder made trees for clk_f and
clk_ring alone and hung the 2,224 clk_h and 4,272 clk_q registers on the
bypass mux outputs (skew 443 ps). With the mux outputs listed, it put the
divider flops on clk_f leaves, so clk_h started 200 ps late. The divider and
the bypass inputs now hang on the clk_f port net behind a buffer of their
own, and delay chains at the tree roots line the trees up:

.. list-table:: mean register clock arrival (ps)
   :header-rows: 1

   * - 
     - clk_f
     - clk_h
     - clk_q
   * - divider on a clk_f leaf
     - 205
     - 334 to 473
     - 313 to 429
   * - divider at the root, root chains
     - 301
     - 311
     - 308
   * - the same, fast corner
     - 196
     - 201
     - 192

The memories are clocked ahead of their input flops through run-time copies
of their Liberty views with a clock-tree path delay on the clock pin, which
the builder balances; hold into the memory address then met with 17 ps.

Routing. The first detailed route ended with 559 markers, 538 of them
between the ``ib_`` pins and the notch, which the router takes for an
obstruction. Notch pins now stand 0.1 um inside the edge, every pin is on a
track and inside the die, stacked memories stand 0.96 um apart, and pins
next to a strap move to a clear track. The route then closed with 0 markers.

Sign-off, ``--only slack,electrical,clocks`` on that layout (about 37
minutes):

.. list-table::
   :header-rows: 1

   * - 
     - SS
     - TT
     - FF
   * - func setup WNS (ps)
     - +64
     - +199
     - +232
   * - func hold WNS (ps)
     - +24
     - +14
     - +7
   * - shift hold WNS (ps)
     - -57
     - -41
     - -31

.. code-block:: text

   fail hold/shift/FF: -0.031091 ns, rst_ring_n to u_ring.u_rst_ring_sync.stage[0]/D;
        189 of 34779 endpoints miss
   fail tree/func: clk_f: drives 2 registers with no tree between

The shift hold misses start at input ports (the ring inputs, rst_n,
rst_ring_n, fc_sof), which the flow's SDC gave no shift-mode minimum delay;
it now gives every data input and both reset pins a 0 ps minimum on clk_f.
The divider flops now have a tree buffer of their own. Electrical passed,
clock-pin slew was 38.5 ps at TT (limit 60) and port skew 11.6 ps at most.
13,700 hold buffers took the design to 86,465 cells; with the divider as
the flow's clock source, 6,000 and 74,240.
