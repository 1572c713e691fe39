Hold buffers of r10 by endpoint class and stage
===============================================

Written by ``make hold-report BUILD=<r10 build folder> HOLD_DIR=<folder>``
on ``5_3_shift``, the last routed stage, and copied here as it was made:
6,305 hold buffers in 3,803 chains, 418.8 um2, 8.4% of 75,167 cells.

.. list-table::
   :header-rows: 1

   * - class
     - 3_3_repair
     - 4_2_timing
     - 4_3_shift
     - 5_1_grt
     - 5_2_route
     - buffers
     - share
     - area (um2)
     - chains
   * - within clk_f
     - 0
     - 14
     - 6
     - 348
     - 2
     - 370
     - 5.9%
     - 24.5
     - 210
   * - within clk_h
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
     - 0.0%
     - 0.1
     - 1
   * - within clk_q
     - 0
     - 1
     - 32
     - 5
     - 0
     - 38
     - 0.6%
     - 2.4
     - 36
   * - crossing clk_f to clk_h
     - 0
     - 2
     - 0
     - 2
     - 0
     - 4
     - 0.1%
     - 0.2
     - 3
   * - crossing clk_f to clk_q
     - 0
     - 0
     - 2
     - 1
     - 43
     - 46
     - 0.7%
     - 2.8
     - 46
   * - crossing clk_h to clk_f
     - 0
     - 505
     - 123
     - 764
     - 24
     - 1,416
     - 22.5%
     - 86.8
     - 618
   * - crossing clk_h to clk_q
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
     - 0.0%
     - 0.1
     - 1
   * - crossing clk_q to clk_f
     - 0
     - 214
     - 18
     - 523
     - 0
     - 755
     - 12.0%
     - 51.2
     - 301
   * - crossing clk_q to clk_h
     - 0
     - 0
     - 0
     - 2
     - 0
     - 2
     - 0.0%
     - 0.1
     - 2
   * - memory inputs
     - 162
     - 0
     - 0
     - 1
     - 0
     - 163
     - 2.6%
     - 12.4
     - 82
   * - scan SI
     - 0
     - 402
     - 17
     - 556
     - 882
     - 1,857
     - 29.5%
     - 108.7
     - 1,708
   * - ports
     - 0
     - 1,072
     - 27
     - 454
     - 96
     - 1,649
     - 26.2%
     - 129.4
     - 792
   * - ring
     - 0
     - 0
     - 3
     - 0
     - 0
     - 3
     - 0.0%
     - 0.2
     - 3
   * - all
     - 162
     - 2,210
     - 228
     - 2,656
     - 1,049
     - 6,305
     - 100%
     - 418.8
     - 3,803
