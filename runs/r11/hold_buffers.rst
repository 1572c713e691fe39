.. list-table::
   :header-rows: 1

   * - class
     - 3_3_repair
     - 4_2_timing
     - 4_3_shift
     - 5_1_grt
     - 5_2_route
     - 5_3_shift
     - buffers
     - share
     - area (um2)
     - chains
   * - within clk_f
     - 0
     - 48
     - 0
     - 13
     - 4
     - 1
     - 66
     - 2.3%
     - 4.2
     - 63
   * - crossing clk_f to clk_h
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0.0%
     - 0.1
     - 1
   * - crossing clk_f to clk_q
     - 0
     - 65
     - 34
     - 0
     - 1
     - 0
     - 100
     - 3.4%
     - 6.8
     - 99
   * - crossing clk_h to clk_f
     - 0
     - 501
     - 0
     - 555
     - 0
     - 0
     - 1,056
     - 36.2%
     - 94.0
     - 500
   * - crossing clk_h to clk_q
     - 0
     - 2
     - 0
     - 0
     - 0
     - 0
     - 2
     - 0.1%
     - 0.1
     - 2
   * - crossing clk_q to clk_f
     - 0
     - 235
     - 0
     - 84
     - 0
     - 0
     - 319
     - 10.9%
     - 25.5
     - 264
   * - crossing clk_q to clk_h
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0.0%
     - 0.1
     - 1
   * - memory inputs
     - 4
     - 0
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
     - 220
     - 0
     - 48
     - 38
     - 0
     - 306
     - 10.5%
     - 19.4
     - 291
   * - ports
     - 0
     - 895
     - 18
     - 107
     - 21
     - 15
     - 1,056
     - 36.2%
     - 86.5
     - 645
   * - ring
     - 0
     - 0
     - 7
     - 0
     - 0
     - 0
     - 7
     - 0.2%
     - 0.5
     - 7
   * - all
     - 4
     - 1,966
     - 59
     - 807
     - 66
     - 16
     - 2,918
     - 100%
     - 237.5
     - 1,875
