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
     - 97
     - 1
     - 11
     - 0
     - 109
     - 3.6%
     - 6.4
     - 109
   * - within clk_h
     - 0
     - 267
     - 0
     - 31
     - 0
     - 298
     - 10.0%
     - 20.7
     - 288
   * - within clk_q
     - 2
     - 1
     - 1
     - 0
     - 0
     - 4
     - 0.1%
     - 0.3
     - 3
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
     - 72
     - 0
     - 1
     - 194
     - 6.5%
     - 15.7
     - 169
   * - crossing clk_h to clk_f
     - 0
     - 519
     - 0
     - 280
     - 0
     - 799
     - 26.7%
     - 55.3
     - 483
   * - crossing clk_q to clk_f
     - 0
     - 235
     - 0
     - 195
     - 0
     - 430
     - 14.4%
     - 30.5
     - 322
   * - crossing clk_q to clk_h
     - 0
     - 2
     - 0
     - 0
     - 0
     - 2
     - 0.1%
     - 0.2
     - 2
   * - memory inputs
     - 26
     - 0
     - 0
     - 0
     - 0
     - 26
     - 0.9%
     - 1.9
     - 13
   * - scan SI
     - 0
     - 415
     - 0
     - 54
     - 0
     - 469
     - 15.7%
     - 30.1
     - 462
   * - ports fc_
     - 0
     - 387
     - 1
     - 0
     - 41
     - 429
     - 14.3%
     - 39.0
     - 415
   * - ports dsc_
     - 0
     - 134
     - 0
     - 14
     - 0
     - 148
     - 4.9%
     - 12.3
     - 106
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
     - 33
     - 0
     - 23
     - 73
     - 2.4%
     - 4.7
     - 65
   * - ports other
     - 0
     - 0
     - 2
     - 0
     - 0
     - 2
     - 0.1%
     - 0.2
     - 2
   * - ring
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
     - 0.0%
     - 0.1
     - 1
   * - all
     - 28
     - 2,202
     - 111
     - 585
     - 66
     - 2,992
     - 100%
     - 218.0
     - 2,448
