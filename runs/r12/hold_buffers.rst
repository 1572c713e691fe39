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
     - 64
     - 0
     - 10
     - 35
     - 1
     - 110
     - 3.2%
     - 6.7
     - 109
   * - within clk_q
     - 0
     - 1
     - 1
     - 1
     - 0
     - 0
     - 3
     - 0.1%
     - 0.2
     - 3
   * - crossing clk_f to clk_h
     - 0
     - 0
     - 2
     - 0
     - 0
     - 1
     - 3
     - 0.1%
     - 0.2
     - 3
   * - crossing clk_f to clk_q
     - 0
     - 58
     - 114
     - 0
     - 0
     - 4
     - 176
     - 5.1%
     - 13.1
     - 134
   * - crossing clk_h to clk_f
     - 0
     - 501
     - 0
     - 279
     - 25
     - 0
     - 805
     - 23.3%
     - 70.7
     - 509
   * - crossing clk_h to clk_q
     - 0
     - 6
     - 0
     - 0
     - 0
     - 0
     - 6
     - 0.2%
     - 0.3
     - 6
   * - crossing clk_q to clk_f
     - 0
     - 255
     - 0
     - 630
     - 0
     - 0
     - 885
     - 25.7%
     - 75.7
     - 381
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
     - 76
     - 0
     - 0
     - 0
     - 0
     - 0
     - 76
     - 2.2%
     - 5.5
     - 38
   * - scan SI
     - 0
     - 232
     - 0
     - 37
     - 38
     - 0
     - 307
     - 8.9%
     - 19.2
     - 295
   * - ports
     - 0
     - 869
     - 29
     - 83
     - 16
     - 76
     - 1,073
     - 31.1%
     - 87.5
     - 680
   * - ring
     - 0
     - 0
     - 5
     - 0
     - 0
     - 0
     - 5
     - 0.1%
     - 0.4
     - 5
   * - all
     - 76
     - 1,986
     - 151
     - 1,040
     - 115
     - 82
     - 3,450
     - 100%
     - 279.8
     - 2,164
