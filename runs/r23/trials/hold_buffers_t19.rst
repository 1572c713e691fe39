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
     - 0
     - 133
     - 0
     - 133
     - 6.6%
     - 8.2
     - 133
   * - within clk_h
     - 0
     - 5
     - 312
     - 0
     - 317
     - 15.7%
     - 21.6
     - 312
   * - within clk_q
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0.0%
     - 0.1
     - 1
   * - crossing clk_f to clk_h
     - 0
     - 0
     - 3
     - 1
     - 4
     - 0.2%
     - 0.3
     - 3
   * - crossing clk_f to clk_q
     - 0
     - 0
     - 99
     - 119
     - 218
     - 10.8%
     - 13.6
     - 155
   * - crossing clk_h to clk_f
     - 0
     - 16
     - 416
     - 0
     - 432
     - 21.4%
     - 34.2
     - 422
   * - crossing clk_q to clk_f
     - 0
     - 4
     - 180
     - 0
     - 184
     - 9.1%
     - 12.7
     - 182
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
     - 1.4%
     - 2.0
     - 14
   * - scan SI
     - 0
     - 0
     - 177
     - 16
     - 193
     - 9.6%
     - 12.9
     - 193
   * - ports fc_
     - 0
     - 16
     - 321
     - 20
     - 357
     - 17.7%
     - 28.9
     - 349
   * - ports dsc_
     - 0
     - 3
     - 96
     - 0
     - 99
     - 4.9%
     - 9.5
     - 98
   * - ports ib_
     - 0
     - 0
     - 8
     - 0
     - 8
     - 0.4%
     - 0.6
     - 4
   * - ports ring_
     - 0
     - 0
     - 18
     - 23
     - 41
     - 2.0%
     - 2.4
     - 33
   * - ports other
     - 0
     - 0
     - 0
     - 2
     - 2
     - 0.1%
     - 0.2
     - 2
   * - all
     - 28
     - 44
     - 1,765
     - 181
     - 2,018
     - 100%
     - 147.3
     - 1,902
