r02: placement after the engine rework
======================================

Commit 96f2f69, ``make detail`` with 4 threads, 76 s from RTL to detailed
placement. Synthesis gave 65,273 cells with 16,590 registers. After global
placement, the chain stitching, timing repair and detailed placement, the
design holds 73,554 standard cells, 7,822 taps and the 22 macros.

.. code-block:: text

   worst slack max 34.62
   tns max 0.00
   pass  utilisation of the L 57.5% (cells, taps and macros over 46096 um2 of core), target 53% within 5%
   pass  16 chains balanced within 5% (1033 to 1034 flops)

Timing repair buffered 3,717 nets and resized 14,103 cells; the worst paths
before it were scan-enable fan-outs of the engine's per-QP registers. With
ideal clocks these figures leave out the tree, hold buffers and the divided
clocks' latency.

The placed count is 53% above the 48,000 that the plan expects, with NUM_QP
at 64. Lowering NUM_QP to its bound of 32 saves about 5,000 cells, so the
count stays well above the plan at any NUM_QP; the difference lies in the
datapath, where the staging unit alone is 21,931 cells (rotator 1, the 16
macros' input and output registers, the page tables) and the packet builder
and egress are 14,895. The utilisation of 57.5% is inside the check's
tolerance but above the 53% target, so the outline grows on the first routed
trial.
