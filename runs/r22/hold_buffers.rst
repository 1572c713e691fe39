make wide-hold-report on run r22 (build/fcib_tx_wide of commit f87b224): hold buffers by endpoint class and the stage that added them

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
     - 148
     - 0
     - 8
     - 5
     - 0
     - 161
     - 4.7%
     - 10.2
     - 159
   * - within clk_h
     - 0
     - 132
     - 0
     - 11
     - 40
     - 0
     - 183
     - 5.3%
     - 10.9
     - 180
   * - crossing clk_f to clk_h
     - 0
     - 2
     - 2
     - 0
     - 0
     - 2
     - 6
     - 0.2%
     - 0.4
     - 4
   * - crossing clk_f to clk_q
     - 0
     - 120
     - 52
     - 0
     - 0
     - 35
     - 207
     - 6.0%
     - 15.2
     - 176
   * - crossing clk_h to clk_f
     - 0
     - 37
     - 0
     - 156
     - 234
     - 0
     - 427
     - 12.5%
     - 28.6
     - 335
   * - crossing clk_h to clk_q
     - 0
     - 13
     - 0
     - 0
     - 0
     - 0
     - 13
     - 0.4%
     - 0.8
     - 13
   * - crossing clk_q to clk_f
     - 0
     - 163
     - 0
     - 239
     - 0
     - 0
     - 402
     - 11.7%
     - 32.1
     - 242
   * - crossing clk_q to clk_h
     - 0
     - 0
     - 0
     - 2
     - 0
     - 0
     - 2
     - 0.1%
     - 0.1
     - 1
   * - memory inputs
     - 60
     - 339
     - 0
     - 0
     - 0
     - 0
     - 399
     - 11.6%
     - 29.9
     - 378
   * - scan SI
     - 0
     - 366
     - 0
     - 17
     - 50
     - 0
     - 433
     - 12.6%
     - 27.1
     - 426
   * - scan_en
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
     - 1
     - 0.0%
     - 0.1
     - 1
   * - ports
     - 0
     - 1,072
     - 42
     - 18
     - 15
     - 38
     - 1,185
     - 34.6%
     - 98.8
     - 685
   * - ring
     - 0
     - 0
     - 5
     - 0
     - 0
     - 2
     - 7
     - 0.2%
     - 0.5
     - 7
   * - all
     - 60
     - 2,392
     - 101
     - 452
     - 344
     - 77
     - 3,426
     - 100%
     - 254.8
     - 2,607
