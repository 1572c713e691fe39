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
     - budget
   * - within clk_f
     - 0
     - 0
     - 17
     - 0
     - 17
     - 0.8%
     - 1.0
     - 17
     - 150
   * - within clk_h
     - 0
     - 20
     - 324
     - 0
     - 344
     - 15.8%
     - 25.7
     - 334
     - 330
   * - within clk_q
     - 0
     - 2
     - 7
     - 0
     - 9
     - 0.4%
     - 0.6
     - 8
     - 10
   * - within clk_ring
     - 0
     - 0
     - 0
     - 46
     - 46
     - 2.1%
     - 2.7
     - 46
     - 10
   * - crossing clk_f to clk_h
     - 0
     - 0
     - 2
     - 0
     - 2
     - 0.1%
     - 0.1
     - 2
     - 10
   * - crossing clk_f to clk_q
     - 0
     - 0
     - 106
     - 2
     - 108
     - 5.0%
     - 6.7
     - 108
     - 240
   * - crossing clk_h to clk_f
     - 0
     - 38
     - 422
     - 167
     - 627
     - 28.9%
     - 39.4
     - 471
     - 450
   * - crossing clk_h to clk_q
     - 0
     - 0
     - 20
     - 0
     - 20
     - 0.9%
     - 1.2
     - 20
     - 10
   * - crossing clk_q to clk_f
     - 0
     - 10
     - 152
     - 57
     - 219
     - 10.1%
     - 14.6
     - 197
     - 200
   * - crossing clk_q to clk_h
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0.0%
     - 0.1
     - 1
     - 10
   * - memory inputs
     - 32
     - 0
     - 0
     - 0
     - 32
     - 1.5%
     - 2.3
     - 16
     - 30
   * - scan SI
     - 0
     - 0
     - 136
     - 22
     - 158
     - 7.3%
     - 11.1
     - 140
     - 200
   * - scan_en
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.0%
     - 0.0
     - 0
     - 0
   * - ports fc_
     - 0
     - 16
     - 326
     - 0
     - 342
     - 15.7%
     - 27.3
     - 334
     - 380
   * - ports dsc_
     - 0
     - 82
     - 118
     - 0
     - 200
     - 9.2%
     - 16.2
     - 125
     - 110
   * - ports ib_
     - 0
     - 0
     - 4
     - 0
     - 4
     - 0.2%
     - 0.3
     - 4
     - 10
   * - ports ring_
     - 0
     - 0
     - 17
     - 20
     - 37
     - 1.7%
     - 2.4
     - 34
     - 50
   * - ports other
     - 0
     - 0
     - 0
     - 3
     - 3
     - 0.1%
     - 0.3
     - 2
     - 10
   * - ring
     - 0
     - 0
     - 0
     - 4
     - 4
     - 0.2%
     - 0.3
     - 3
     - 10
   * - all
     - 32
     - 168
     - 1,652
     - 321
     - 2,173
     - 100%
     - 152.3
     - 1,862
     - 2,000
