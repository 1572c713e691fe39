.. list-table::
   :header-rows: 1

   * - class
     - 3_3_repair
     - 4_2_timing
     - 5_2_route
     - 5_3_shift
     - buffers
     - share
     - area (um2)
     - chains
   * - within clk_f
     - 0
     - 2
     - 41
     - 0
     - 43
     - 1.7%
     - 2.5
     - 42
   * - within clk_h
     - 0
     - 8
     - 319
     - 0
     - 327
     - 13.1%
     - 24.3
     - 322
   * - within clk_q
     - 2
     - 0
     - 6
     - 0
     - 8
     - 0.3%
     - 0.5
     - 7
   * - within clk_ring
     - 0
     - 0
     - 0
     - 4
     - 4
     - 0.2%
     - 0.2
     - 4
   * - crossing clk_f to clk_h
     - 0
     - 0
     - 1
     - 3
     - 4
     - 0.2%
     - 0.3
     - 3
   * - crossing clk_f to clk_q
     - 0
     - 0
     - 122
     - 181
     - 303
     - 12.2%
     - 22.9
     - 176
   * - crossing clk_h to clk_f
     - 0
     - 64
     - 469
     - 0
     - 533
     - 21.4%
     - 47.0
     - 494
   * - crossing clk_h to clk_q
     - 0
     - 0
     - 3
     - 0
     - 3
     - 0.1%
     - 0.2
     - 3
   * - crossing clk_q to clk_f
     - 0
     - 28
     - 152
     - 0
     - 180
     - 7.2%
     - 12.6
     - 165
   * - memory inputs
     - 26
     - 0
     - 0
     - 0
     - 26
     - 1.0%
     - 1.9
     - 13
   * - scan SI
     - 0
     - 1
     - 369
     - 32
     - 402
     - 16.1%
     - 26.3
     - 384
   * - ports fc_
     - 0
     - 0
     - 43
     - 356
     - 399
     - 16.0%
     - 29.7
     - 363
   * - ports dsc_
     - 0
     - 20
     - 186
     - 0
     - 206
     - 8.3%
     - 17.4
     - 129
   * - ports ib_
     - 0
     - 0
     - 4
     - 0
     - 4
     - 0.2%
     - 0.4
     - 4
   * - ports ring_
     - 0
     - 0
     - 19
     - 23
     - 42
     - 1.7%
     - 2.8
     - 35
   * - ports other
     - 0
     - 0
     - 0
     - 3
     - 3
     - 0.1%
     - 0.2
     - 2
   * - ring
     - 0
     - 0
     - 0
     - 4
     - 4
     - 0.2%
     - 0.2
     - 4
   * - all
     - 28
     - 123
     - 1,734
     - 606
     - 2,491
     - 100%
     - 189.4
     - 2,150
