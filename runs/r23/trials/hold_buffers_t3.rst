.. list-table::
   :header-rows: 1

   * - class
     - 3_3_repair
     - 4_2_timing
     - 4_3_shift
     - 5_2_route
     - 5_3_shift
     - buffers
     - share
     - area (um2)
     - chains
   * - within clk_f
     - 0
     - 95
     - 1
     - 13
     - 0
     - 109
     - 3.5%
     - 6.4
     - 109
   * - within clk_h
     - 0
     - 88
     - 0
     - 10
     - 0
     - 98
     - 3.1%
     - 5.8
     - 98
   * - within clk_q
     - 0
     - 0
     - 1
     - 0
     - 0
     - 1
     - 0.0%
     - 0.1
     - 1
   * - crossing clk_f to clk_h
     - 0
     - 3
     - 1
     - 0
     - 0
     - 4
     - 0.1%
     - 0.3
     - 4
   * - crossing clk_f to clk_q
     - 0
     - 121
     - 63
     - 0
     - 2
     - 186
     - 6.0%
     - 14.9
     - 169
   * - crossing clk_h to clk_f
     - 0
     - 490
     - 0
     - 336
     - 0
     - 826
     - 26.5%
     - 61.5
     - 512
   * - crossing clk_q to clk_f
     - 0
     - 227
     - 0
     - 214
     - 0
     - 441
     - 14.1%
     - 30.8
     - 301
   * - crossing clk_q to clk_h
     - 0
     - 2
     - 0
     - 0
     - 0
     - 2
     - 0.1%
     - 0.1
     - 2
   * - memory inputs
     - 4
     - 0
     - 0
     - 0
     - 0
     - 4
     - 0.1%
     - 0.3
     - 2
   * - scan SI
     - 0
     - 409
     - 0
     - 56
     - 1
     - 466
     - 14.9%
     - 28.9
     - 460
   * - ports fc_
     - 0
     - 661
     - 32
     - 1
     - 59
     - 753
     - 24.1%
     - 60.8
     - 488
   * - ports dsc_
     - 0
     - 165
     - 0
     - 13
     - 0
     - 178
     - 5.7%
     - 14.8
     - 120
   * - ports ib_
     - 0
     - 4
     - 0
     - 0
     - 0
     - 4
     - 0.1%
     - 0.4
     - 4
   * - ports ring_
     - 0
     - 17
     - 23
     - 0
     - 5
     - 45
     - 1.4%
     - 2.8
     - 35
   * - ports other
     - 0
     - 0
     - 3
     - 0
     - 0
     - 3
     - 0.1%
     - 0.2
     - 2
   * - ring
     - 0
     - 0
     - 1
     - 0
     - 1
     - 2
     - 0.1%
     - 0.1
     - 2
   * - all
     - 4
     - 2,282
     - 125
     - 643
     - 68
     - 3,122
     - 100%
     - 228.3
     - 2,309
