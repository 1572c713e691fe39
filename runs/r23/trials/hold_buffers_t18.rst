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
     - 6
     - 88
     - 0
     - 94
     - 3.7%
     - 5.7
     - 91
   * - within clk_h
     - 0
     - 9
     - 254
     - 0
     - 263
     - 10.5%
     - 18.1
     - 261
   * - within clk_q
     - 0
     - 0
     - 1
     - 1
     - 2
     - 0.1%
     - 0.1
     - 2
   * - within clk_ring
     - 0
     - 0
     - 0
     - 29
     - 29
     - 1.2%
     - 2.0
     - 29
   * - crossing clk_f to clk_h
     - 0
     - 0
     - 3
     - 3
     - 6
     - 0.2%
     - 0.4
     - 4
   * - crossing clk_f to clk_q
     - 0
     - 0
     - 121
     - 176
     - 297
     - 11.8%
     - 21.4
     - 179
   * - crossing clk_h to clk_f
     - 0
     - 6
     - 468
     - 0
     - 474
     - 18.9%
     - 33.5
     - 467
   * - crossing clk_q to clk_f
     - 0
     - 24
     - 103
     - 0
     - 127
     - 5.1%
     - 8.7
     - 115
   * - crossing clk_q to clk_h
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0.0%
     - 0.1
     - 1
   * - memory inputs
     - 28
     - 0
     - 0
     - 0
     - 28
     - 1.1%
     - 2.0
     - 14
   * - scan SI
     - 0
     - 1
     - 146
     - 32
     - 179
     - 7.1%
     - 12.7
     - 161
   * - ports fc_
     - 0
     - 1
     - 277
     - 450
     - 728
     - 29.0%
     - 55.8
     - 460
   * - ports dsc_
     - 0
     - 43
     - 163
     - 0
     - 206
     - 8.2%
     - 16.9
     - 128
   * - ports ib_
     - 0
     - 0
     - 4
     - 7
     - 11
     - 0.4%
     - 0.8
     - 11
   * - ports ring_
     - 0
     - 0
     - 19
     - 36
     - 55
     - 2.2%
     - 4.2
     - 46
   * - ports other
     - 0
     - 0
     - 0
     - 3
     - 3
     - 0.1%
     - 0.3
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
     - 90
     - 1,648
     - 741
     - 2,507
     - 100%
     - 182.9
     - 1,975
