Cells of 6_final by stage of first appearance and cause

.. list-table::
   :header-rows: 1

   * - cause
     - 1_synth
     - 2_6_spares
     - 3_1_place
     - 3_2_stitch
     - 3_3_repair
     - 4_1_cts
     - 4_2_timing
     - 5_2_route
     - 5_3_shift
     - total
   * - synthesis cells
     - 47338
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 47338
   * - synthesis cells removed
     - 
     - 
     - -96
     - 
     - -315
     - 
     - -13
     - 
     - 
     - -424
   * - port buffer (input)
     - 
     - 
     - 
     - 
     - 712
     - 
     - 
     - 
     - 
     - 712
   * - port buffer (output)
     - 
     - 
     - 
     - 
     - 445
     - 
     - 
     - 
     - 
     - 445
   * - spare cell
     - 
     - 600
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 600
   * - scan lockup latch
     - 
     - 
     - 
     - 19
     - 
     - 
     - 
     - 
     - 
     - 19
   * - tie cell
     - 
     - 
     - 
     - 
     - 14
     - 
     - 
     - 
     - 
     - 14
   * - clock tree buffer
     - 
     - 
     - 
     - 
     - 
     - 333
     - 
     - 
     - 
     - 333
   * - clock delay chain
     - 
     - 
     - 
     - 
     - 
     - 30
     - 
     - 1
     - 
     - 31
   * - hold buffer
     - 
     - 
     - 
     - 
     - 28
     - 
     - 43
     - 1708
     - 197
     - 1976
   * - placement repair buffer
     - 
     - 
     - 2779
     - 
     - 
     - 
     - 
     - 
     - 
     - 2779
   * - repair_design buffer
     - 
     - 
     - 
     - 
     - 27
     - 
     - 13
     - 
     - 
     - 40
   * - setup repair logic
     - 
     - 
     - 
     - 
     - 153
     - 
     - 34
     - 
     - 
     - 187
   * - repair buffer
     - 
     - 
     - 
     - 
     - 433
     - 
     - 
     - 
     - 
     - 433
   * - total (6_final)
     - 47338
     - 600
     - 2683
     - 19
     - 1497
     - 363
     - 77
     - 1709
     - 197
     - 54483

The total matches sign-off's placed_cells of 54483.

Added cells by detail

.. list-table::
   :header-rows: 1

   * - cause
     - detail
     - stage
     - cells
   * - port buffer (input)
     - buffer_ports
     - 3_3_repair
     - 712
   * - port buffer (output)
     - buffer_ports
     - 3_3_repair
     - 445
   * - spare cell
     - and40
     - 2_6_spares
     - 50
   * - spare cell
     - ao210
     - 2_6_spares
     - 50
   * - spare cell
     - aoi210
     - 2_6_spares
     - 50
   * - spare cell
     - buf0
     - 2_6_spares
     - 50
   * - spare cell
     - dff0
     - 2_6_spares
     - 50
   * - spare cell
     - dff1
     - 2_6_spares
     - 50
   * - spare cell
     - icg0
     - 2_6_spares
     - 50
   * - spare cell
     - inv0
     - 2_6_spares
     - 50
   * - spare cell
     - nand20
     - 2_6_spares
     - 50
   * - spare cell
     - nor20
     - 2_6_spares
     - 50
   * - spare cell
     - tie
     - 2_6_spares
     - 50
   * - spare cell
     - xor20
     - 2_6_spares
     - 50
   * - scan lockup latch
     - stitch
     - 3_2_stitch
     - 19
   * - tie cell
     - repair_design, tie fanout
     - 3_3_repair
     - 14
   * - clock tree buffer
     - clock_tree_synthesis
     - 4_1_cts
     - 333
   * - clock delay chain
     - bypass delay chain
     - 4_1_cts
     - 5
   * - clock delay chain
     - divider clock buffer
     - 4_1_cts
     - 1
   * - clock delay chain
     - divider delay, routed balance
     - 5_2_route
     - 1
   * - clock delay chain
     - forwarded clock chain
     - 4_1_cts
     - 11
   * - clock delay chain
     - ring bypass delay chain
     - 4_1_cts
     - 10
   * - clock delay chain
     - root delay chain
     - 4_1_cts
     - 3
   * - hold buffer
     - crossing clk_f to clk_h
     - 5_2_route
     - 3
   * - hold buffer
     - crossing clk_f to clk_h
     - 5_3_shift
     - 2
   * - hold buffer
     - crossing clk_f to clk_q
     - 5_2_route
     - 93
   * - hold buffer
     - crossing clk_f to clk_q
     - 5_3_shift
     - 124
   * - hold buffer
     - crossing clk_h to clk_f
     - 4_2_timing
     - 14
   * - hold buffer
     - crossing clk_h to clk_f
     - 5_2_route
     - 412
   * - hold buffer
     - crossing clk_q to clk_f
     - 4_2_timing
     - 4
   * - hold buffer
     - crossing clk_q to clk_f
     - 5_2_route
     - 178
   * - hold buffer
     - crossing clk_q to clk_h
     - 5_2_route
     - 1
   * - hold buffer
     - memory inputs
     - 3_3_repair
     - 28
   * - hold buffer
     - ports dsc_
     - 4_2_timing
     - 3
   * - hold buffer
     - ports dsc_
     - 5_2_route
     - 96
   * - hold buffer
     - ports fc_
     - 4_2_timing
     - 16
   * - hold buffer
     - ports fc_
     - 5_2_route
     - 322
   * - hold buffer
     - ports fc_
     - 5_3_shift
     - 27
   * - hold buffer
     - ports ib_
     - 5_2_route
     - 8
   * - hold buffer
     - ports other
     - 5_3_shift
     - 2
   * - hold buffer
     - ports ring_
     - 5_2_route
     - 18
   * - hold buffer
     - ports ring_
     - 5_3_shift
     - 26
   * - hold buffer
     - scan SI
     - 5_2_route
     - 154
   * - hold buffer
     - scan SI
     - 5_3_shift
     - 16
   * - hold buffer
     - within clk_f
     - 4_2_timing
     - 2
   * - hold buffer
     - within clk_f
     - 5_2_route
     - 117
   * - hold buffer
     - within clk_h
     - 4_2_timing
     - 4
   * - hold buffer
     - within clk_h
     - 5_2_route
     - 305
   * - hold buffer
     - within clk_q
     - 5_2_route
     - 1
   * - placement repair buffer
     - global_placement -timing_driven, repair_design
     - 3_1_place
     - 2779
   * - repair_design buffer
     - repair_design, rule not traced
     - 3_3_repair
     - 27
   * - repair_design buffer
     - repair_design, rule not traced
     - 4_2_timing
     - 13
   * - setup repair logic
     - repair_timing -setup, rebuilt logic
     - 3_3_repair
     - 153
   * - setup repair logic
     - repair_timing -setup, rebuilt logic
     - 4_2_timing
     - 34
   * - repair buffer
     - rebuffer, command not traced
     - 3_3_repair
     - 433

Cells added and removed again

.. list-table::
   :header-rows: 1

   * - added
     - removed
     - name
     - cause
     - cells
   * - 3_1_place
     - 3_3_repair
     - rebuffer#
     - placement repair buffer
     - 638
   * - 3_1_place
     - 4_2_timing
     - rebuffer#
     - placement repair buffer
     - 2
   * - 3_3_repair
     - 4_2_timing
     - remap#
     - setup repair logic
     - 26

Synthesis cells removed

.. list-table::
   :header-rows: 1

   * - stage
     - kind
     - cells
   * - 3_1_place
     - BUF
     - 52
   * - 3_1_place
     - INV
     - 44
   * - 3_3_repair
     - BUF
     - 11
   * - 3_3_repair
     - INV
     - 137
   * - 3_3_repair
     - logic
     - 167
   * - 4_2_timing
     - INV
     - 4
   * - 4_2_timing
     - logic
     - 9

Cells of the scan_en buffer tree in 6_final

.. list-table::
   :header-rows: 1

   * - stage
     - cause
     - detail
     - cells
   * - 3_1_place
     - placement repair buffer
     - global_placement -timing_driven, repair_design
     - 831
   * - 3_3_repair
     - port buffer (input)
     - buffer_ports
     - 1
   * - 3_3_repair
     - repair buffer
     - rebuffer, command not traced
     - 18
   * - total
     - 
     - 
     - 850
