Flow hold slack at the route stage less sign-off's, over the endpoints whose sign-off hold slack is under 60 ps (ps; positive is optimistic)

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - endpoints
     - sign-off WNS
     - mean
     - 99th percentile
     - most optimistic
     - most pessimistic
     - not timed by the flow
   * - func
     - SS
     - 16,395
     - +16.2
     - -27.0
     - -16.9
     - -6.1
     - -49.7
     - none
   * - func
     - TT
     - 23,636
     - +11.7
     - -12.2
     - -6.8
     - -1.9
     - -32.2
     - none
   * - func
     - FF
     - 28,488
     - +4.8
     - -0.4
     - +4.1
     - +7.4
     - -45.5
     - none
   * - shift
     - SS
     - 16,874
     - +9.4
     - -27.1
     - -17.3
     - +4.9
     - -49.1
     - ports 1, ports of clk_ring 1
   * - shift
     - TT
     - 24,014
     - +3.6
     - -12.1
     - -6.8
     - +21.2
     - -32.2
     - ports 1, ports of clk_ring 1
   * - shift
     - FF
     - 28,434
     - +1.4
     - +0.2
     - +5.0
     - +31.1
     - -24.2
     - ports 1, ports of clk_ring 2


By class

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - class
     - endpoints
     - mean
     - 99th percentile
     - most optimistic
     - most pessimistic
   * - func
     - FF
     - crossing clk_f to clk_h
     - 11
     - +0.8
     - +2.0
     - +2.0
     - -0.0
   * - func
     - FF
     - crossing clk_f to clk_q
     - 219
     - +0.1
     - +1.4
     - +1.4
     - -9.1
   * - func
     - FF
     - crossing clk_h to clk_f
     - 527
     - +0.1
     - +1.7
     - +1.9
     - -2.7
   * - func
     - FF
     - crossing clk_h to clk_q
     - 258
     - -0.2
     - +1.4
     - +2.9
     - -7.1
   * - func
     - FF
     - crossing clk_q to clk_f
     - 537
     - +1.8
     - +4.1
     - +5.3
     - -6.3
   * - func
     - FF
     - crossing clk_q to clk_h
     - 2
     - +1.3
     - +2.0
     - +2.0
     - +0.5
   * - func
     - FF
     - gate enables
     - 2
     - -0.5
     - -0.5
     - -0.5
     - -0.5
   * - func
     - FF
     - memory inputs
     - 1,407
     - +2.1
     - +6.3
     - +7.4
     - -2.0
   * - func
     - FF
     - ports
     - 792
     - -24.3
     - -4.1
     - +2.7
     - -45.5
   * - func
     - FF
     - ports of clk_ring
     - 99
     - -2.2
     - -0.6
     - -0.6
     - -4.9
   * - func
     - FF
     - scan SI
     - 15,396
     - +0.5
     - +1.6
     - +5.6
     - -2.7
   * - func
     - FF
     - within clk_f
     - 6,783
     - -0.6
     - +2.5
     - +4.2
     - -14.3
   * - func
     - FF
     - within clk_h
     - 845
     - +0.7
     - +3.0
     - +3.4
     - -14.5
   * - func
     - FF
     - within clk_q
     - 1,441
     - +0.4
     - +2.9
     - +3.8
     - -8.8
   * - func
     - FF
     - within clk_ring
     - 169
     - -0.1
     - +1.1
     - +1.1
     - -5.5
   * - func
     - SS
     - crossing clk_f to clk_h
     - 4
     - -34.6
     - -29.5
     - -29.5
     - -43.7
   * - func
     - SS
     - crossing clk_f to clk_q
     - 152
     - -15.0
     - -6.3
     - -6.1
     - -28.7
   * - func
     - SS
     - crossing clk_h to clk_f
     - 390
     - -33.6
     - -17.8
     - -15.0
     - -43.1
   * - func
     - SS
     - crossing clk_h to clk_q
     - 175
     - -23.4
     - -11.0
     - -10.3
     - -33.7
   * - func
     - SS
     - crossing clk_q to clk_f
     - 14
     - -42.9
     - -39.3
     - -39.3
     - -46.2
   * - func
     - SS
     - ports
     - 29
     - -43.9
     - -32.0
     - -32.0
     - -49.7
   * - func
     - SS
     - ports of clk_ring
     - 73
     - -34.0
     - -27.1
     - -27.1
     - -39.3
   * - func
     - SS
     - scan SI
     - 13,321
     - -26.5
     - -19.4
     - -7.5
     - -41.2
   * - func
     - SS
     - within clk_f
     - 1,953
     - -29.5
     - -22.3
     - -17.9
     - -41.2
   * - func
     - SS
     - within clk_h
     - 198
     - -29.1
     - -21.6
     - -21.4
     - -36.7
   * - func
     - SS
     - within clk_q
     - 82
     - -28.4
     - -23.5
     - -23.5
     - -35.1
   * - func
     - SS
     - within clk_ring
     - 4
     - -25.5
     - -18.0
     - -18.0
     - -28.1
   * - func
     - TT
     - crossing clk_f to clk_h
     - 7
     - -13.1
     - -9.1
     - -9.1
     - -16.8
   * - func
     - TT
     - crossing clk_f to clk_q
     - 207
     - -8.1
     - -3.9
     - -3.7
     - -20.2
   * - func
     - TT
     - crossing clk_h to clk_f
     - 524
     - -13.6
     - -8.2
     - -7.3
     - -20.0
   * - func
     - TT
     - crossing clk_h to clk_q
     - 234
     - -10.5
     - -5.1
     - -4.6
     - -25.0
   * - func
     - TT
     - crossing clk_q to clk_f
     - 429
     - -18.8
     - -14.2
     - -13.1
     - -28.0
   * - func
     - TT
     - crossing clk_q to clk_h
     - 2
     - -18.7
     - -18.7
     - -18.7
     - -18.8
   * - func
     - TT
     - memory inputs
     - 257
     - -22.4
     - -19.8
     - -19.7
     - -26.8
   * - func
     - TT
     - ports
     - 130
     - -24.2
     - -11.0
     - -10.9
     - -30.0
   * - func
     - TT
     - ports of clk_ring
     - 77
     - -13.2
     - -10.3
     - -10.3
     - -16.5
   * - func
     - TT
     - scan SI
     - 15,360
     - -10.7
     - -7.1
     - -1.9
     - -23.2
   * - func
     - TT
     - within clk_f
     - 4,984
     - -15.0
     - -7.7
     - -6.4
     - -32.2
   * - func
     - TT
     - within clk_h
     - 535
     - -13.6
     - -6.5
     - -5.7
     - -22.1
   * - func
     - TT
     - within clk_q
     - 724
     - -14.8
     - -9.5
     - -7.7
     - -23.4
   * - func
     - TT
     - within clk_ring
     - 166
     - -16.1
     - -9.2
     - -7.0
     - -22.6
   * - shift
     - FF
     - crossing clk_f to clk_h
     - 9
     - -3.1
     - -1.9
     - -1.9
     - -3.8
   * - shift
     - FF
     - crossing clk_f to clk_q
     - 175
     - -2.6
     - -1.4
     - -1.4
     - -11.9
   * - shift
     - FF
     - crossing clk_h to clk_f
     - 527
     - +1.3
     - +2.9
     - +3.1
     - -1.5
   * - shift
     - FF
     - crossing clk_h to clk_q
     - 254
     - -5.1
     - -3.5
     - -2.0
     - -11.6
   * - shift
     - FF
     - crossing clk_q to clk_f
     - 551
     - +2.8
     - +5.3
     - +6.4
     - -5.8
   * - shift
     - FF
     - crossing clk_q to clk_h
     - 2
     - -4.8
     - -4.0
     - -4.0
     - -5.5
   * - shift
     - FF
     - gate enables
     - 2
     - -0.5
     - -0.5
     - -0.5
     - -0.5
   * - shift
     - FF
     - memory inputs
     - 1,407
     - +2.1
     - +6.3
     - +7.4
     - -2.0
   * - shift
     - FF
     - ports
     - 897
     - -4.6
     - +4.8
     - +31.1
     - -24.2
   * - shift
     - FF
     - ports of clk_ring
     - 110
     - +7.4
     - +9.6
     - +9.8
     - +1.5
   * - shift
     - FF
     - scan SI
     - 15,396
     - +0.5
     - +1.6
     - +9.3
     - -2.7
   * - shift
     - FF
     - within clk_f
     - 6,765
     - -0.6
     - +2.5
     - +4.2
     - -14.3
   * - shift
     - FF
     - within clk_h
     - 843
     - +0.8
     - +3.0
     - +3.4
     - -5.4
   * - shift
     - FF
     - within clk_q
     - 1,455
     - +0.4
     - +2.9
     - +3.8
     - -8.9
   * - shift
     - FF
     - within clk_ring
     - 41
     - -2.2
     - +1.0
     - +1.0
     - -5.5
   * - shift
     - SS
     - crossing clk_f to clk_h
     - 1
     - -38.9
     - -38.9
     - -38.9
     - -38.9
   * - shift
     - SS
     - crossing clk_f to clk_q
     - 140
     - -21.4
     - -13.7
     - -13.4
     - -34.2
   * - shift
     - SS
     - crossing clk_h to clk_f
     - 454
     - -30.2
     - -13.4
     - -10.6
     - -40.4
   * - shift
     - SS
     - crossing clk_h to clk_q
     - 128
     - -29.8
     - -19.8
     - -19.1
     - -38.2
   * - shift
     - SS
     - crossing clk_q to clk_f
     - 33
     - -40.5
     - -34.9
     - -34.9
     - -45.6
   * - shift
     - SS
     - ports
     - 484
     - -33.4
     - -13.3
     - +4.9
     - -49.1
   * - shift
     - SS
     - ports of clk_ring
     - 77
     - -5.7
     - +1.6
     - +1.6
     - -12.3
   * - shift
     - SS
     - scan SI
     - 13,321
     - -26.5
     - -19.4
     - -8.3
     - -41.2
   * - shift
     - SS
     - within clk_f
     - 1,951
     - -29.5
     - -22.3
     - -17.9
     - -41.2
   * - shift
     - SS
     - within clk_h
     - 198
     - -29.1
     - -21.6
     - -21.4
     - -36.7
   * - shift
     - SS
     - within clk_q
     - 83
     - -28.3
     - -23.5
     - -23.5
     - -35.1
   * - shift
     - SS
     - within clk_ring
     - 4
     - -25.5
     - -18.0
     - -18.0
     - -28.1
   * - shift
     - TT
     - crossing clk_f to clk_h
     - 5
     - -17.7
     - -15.1
     - -15.1
     - -19.5
   * - shift
     - TT
     - crossing clk_f to clk_q
     - 175
     - -11.9
     - -8.4
     - -8.3
     - -23.1
   * - shift
     - TT
     - crossing clk_h to clk_f
     - 526
     - -11.0
     - -5.6
     - -4.7
     - -18.4
   * - shift
     - TT
     - crossing clk_h to clk_q
     - 220
     - -16.3
     - -11.3
     - -10.8
     - -22.2
   * - shift
     - TT
     - crossing clk_q to clk_f
     - 453
     - -16.5
     - -11.7
     - -10.6
     - -25.4
   * - shift
     - TT
     - crossing clk_q to clk_h
     - 2
     - -26.4
     - -26.4
     - -26.4
     - -26.5
   * - shift
     - TT
     - memory inputs
     - 257
     - -22.4
     - -19.8
     - -19.7
     - -26.8
   * - shift
     - TT
     - ports
     - 658
     - -14.7
     - -5.6
     - +21.2
     - -28.8
   * - shift
     - TT
     - ports of clk_ring
     - 77
     - +4.5
     - +7.4
     - +7.4
     - +1.2
   * - shift
     - TT
     - scan SI
     - 15,360
     - -10.7
     - -7.1
     - -1.1
     - -23.2
   * - shift
     - TT
     - within clk_f
     - 4,967
     - -15.0
     - -7.7
     - -6.4
     - -32.2
   * - shift
     - TT
     - within clk_h
     - 535
     - -13.6
     - -6.5
     - -5.7
     - -22.1
   * - shift
     - TT
     - within clk_q
     - 741
     - -14.8
     - -9.5
     - -7.7
     - -25.7
   * - shift
     - TT
     - within clk_ring
     - 38
     - -18.4
     - -7.0
     - -7.0
     - -22.6


At FF by the flow's own slack, without the ports of clk_ring

.. list-table::
   :header-rows: 1

   * - mode
     - flow slack (ps)
     - endpoints
     - 99th percentile
     - most optimistic
   * - func
     - 0 to 10
     - 328
     - +1.9
     - +3.8
   * - func
     - 10 to 15
     - 2,063
     - +2.1
     - +4.4
   * - func
     - 15 to 20
     - 9,861
     - +2.1
     - +4.2
   * - func
     - 20 to 25
     - 4,618
     - +2.9
     - +5.6
   * - func
     - 25 to 30
     - 2,932
     - +2.8
     - +5.1
   * - func
     - 30 to 40
     - 4,082
     - +2.9
     - +6.0
   * - func
     - 40 to 60
     - 4,319
     - +5.6
     - +6.8
   * - func
     - 60 and over
     - 186
     - +6.6
     - +7.4
   * - shift
     - 0 to 10
     - 328
     - +4.2
     - +6.5
   * - shift
     - 10 to 15
     - 2,063
     - +3.4
     - +6.5
   * - shift
     - 15 to 20
     - 9,867
     - +3.3
     - +6.4
   * - shift
     - 20 to 25
     - 4,715
     - +3.9
     - +9.3
   * - shift
     - 25 to 30
     - 2,956
     - +3.8
     - +23.2
   * - shift
     - 30 to 40
     - 3,964
     - +3.9
     - +31.1
   * - shift
     - 40 to 60
     - 4,245
     - +5.6
     - +6.8
   * - shift
     - 60 and over
     - 186
     - +6.6
     - +7.4


Most optimistic endpoints

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - difference
     - sign-off
     - flow
     - class
     - endpoint
     - startpoint
   * - shift
     - FF
     - +31.1
     - 6.7
     - 37.7
     - ports
     - u_clkrst.waking$_DFF_P_/D
     - rst_n
   * - shift
     - FF
     - +23.2
     - 4.0
     - 27.2
     - ports
     - u_clkrst.stopped$_DFF_P_/D
     - rst_n
   * - shift
     - FF
     - +21.5
     - 3.9
     - 25.4
     - ports
     - u_clkrst.resetting$_DFF_P_/D
     - rst_n
   * - shift
     - TT
     - +21.2
     - 16.5
     - 37.7
     - ports
     - u_clkrst.waking$_DFF_P_/D
     - rst_n
   * - shift
     - TT
     - +14.8
     - 12.4
     - 27.2
     - ports
     - u_clkrst.stopped$_DFF_P_/D
     - rst_n
   * - shift
     - TT
     - +11.8
     - 13.7
     - 25.4
     - ports
     - u_clkrst.resetting$_DFF_P_/D
     - rst_n
   * - shift
     - FF
     - +9.8
     - 3.6
     - 13.4
     - ports of clk_ring
     - u_ring.u_node.ring_out_data[9]$_DFF_P_/D
     - ring_in_data[9]
   * - shift
     - FF
     - +9.6
     - 12.6
     - 22.2
     - ports of clk_ring
     - u_ring.u_node.serve_write$_DFF_P_/D
     - ring_in_data[31]
   * - shift
     - FF
     - +9.5
     - 11.5
     - 21.0
     - ports of clk_ring
     - u_ring.u_node.ring_out_data[14]$_DFF_P_/D
     - ring_in_data[14]
   * - shift
     - FF
     - +9.5
     - 10.0
     - 19.5
     - ports of clk_ring
     - u_ring.u_node.serve_address[6]$_DFF_P_/D
     - ring_in_data[6]
   * - shift
     - FF
     - +9.4
     - 9.4
     - 18.8
     - ports of clk_ring
     - u_ring.u_node.ring_out_data[6]$_DFF_P_/D
     - ring_in_data[6]
   * - shift
     - FF
     - +9.4
     - 11.8
     - 21.2
     - ports of clk_ring
     - u_ring.u_node.pkey[6]$_DFFE_PP_/D
     - ring_in_data[6]
   * - shift
     - FF
     - +9.3
     - 10.9
     - 20.2
     - ports of clk_ring
     - u_ring.u_node.slid[6]$_DFFE_PP_/D
     - ring_in_data[6]
   * - shift
     - FF
     - +9.3
     - 15.5
     - 24.8
     - scan SI
     - u_egr.u_head.entry_data[598]$_DFF_P_/SI
     - scan_in[10]
   * - shift
     - FF
     - +9.3
     - 10.9
     - 20.2
     - ports of clk_ring
     - u_ring.u_node.serve_address[5]$_DFF_P_/D
     - ring_in_data[5]
   * - shift
     - FF
     - +9.3
     - 10.8
     - 20.1
     - ports of clk_ring
     - u_ring.u_node.ring_out_data[5]$_DFF_P_/D
     - ring_in_data[5]
   * - shift
     - FF
     - +9.3
     - 2.8
     - 12.1
     - ports of clk_ring
     - u_ring.u_node.ring_out_data[2]$_DFF_P_/D
     - ring_in_data[2]
   * - shift
     - FF
     - +9.3
     - 1.7
     - 11.0
     - ports of clk_ring
     - u_ring.u_node.ring_out_data[3]$_DFF_P_/D
     - ring_in_data[3]
   * - shift
     - FF
     - +9.3
     - 2.7
     - 12.0
     - ports of clk_ring
     - u_ring.u_node.ring_out_data[12]$_DFF_P_/D
     - ring_in_data[12]
   * - shift
     - FF
     - +9.3
     - 2.5
     - 11.8
     - ports of clk_ring
     - u_ring.u_node.serve_address[3]$_DFF_P_/D
     - ring_in_data[3]
   * - shift
     - FF
     - +9.3
     - 11.6
     - 20.9
     - ports of clk_ring
     - u_ring.u_node.slid[5]$_DFFE_PP_/D
     - ring_in_data[5]
   * - shift
     - FF
     - +9.3
     - 12.3
     - 21.5
     - ports of clk_ring
     - u_ring.u_node.pkey[5]$_DFFE_PP_/D
     - ring_in_data[5]
   * - shift
     - FF
     - +9.2
     - 9.4
     - 18.7
     - ports of clk_ring
     - u_ring.u_node.ring_out_data[0]$_DFF_P_/D
     - ring_in_data[0]
   * - shift
     - FF
     - +9.2
     - 11.0
     - 20.3
     - ports of clk_ring
     - u_ring.u_node.serve_address[2]$_DFF_P_/D
     - ring_in_data[2]
   * - shift
     - FF
     - +9.2
     - 5.0
     - 14.2
     - ports of clk_ring
     - u_ring.u_node.pkey[3]$_DFFE_PP_/D
     - ring_in_data[3]


Ring crossings under 60 ps at sign-off, which the flow does not time for hold (shift FF 166, shift SS 161, shift TT 166)

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - sign-off
     - flow, other paths
     - endpoint
     - startpoint
   * - shift
     - FF
     - 11.9
     - 36.0
     - u_ring.u_node.errors[16]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[16]$_DFF_P_/QN
   * - shift
     - FF
     - 11.9
     - 35.1
     - u_ring.u_node.errors[12]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[12]$_DFF_P_/QN
   * - shift
     - FF
     - 12.1
     - 36.7
     - u_ring.u_node.errors[31]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[31]$_DFF_P_/QN
   * - shift
     - FF
     - 12.5
     - untimed
     - u_ring.u_node.u_config_ack_sync.stage[0]$_DFF_P_/D
     - u_ring.u_engine.config_ack$_DFF_P_/QN
   * - shift
     - FF
     - 12.7
     - 34.1
     - u_ring.u_node.errors[9]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[9]$_DFF_P_/QN
   * - shift
     - FF
     - 12.7
     - untimed
     - u_ring.u_node.u_core_up_sync.stage[0]$_DFF_P_/D
     - u_ring.u_engine.core_up$_DFF_P_/QN
   * - shift
     - FF
     - 12.9
     - 36.9
     - u_ring.u_node.errors[8]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[8]$_DFF_P_/QN
   * - shift
     - FF
     - 12.9
     - 36.3
     - u_ring.u_node.drops[29]$_DFFE_PP_/D
     - u_ring.u_drops.snapshot[29]$_DFF_P_/QN
   * - shift
     - FF
     - 13.0
     - 33.6
     - u_ring.u_node.errors[7]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[7]$_DFF_P_/QN
   * - shift
     - FF
     - 13.0
     - 35.9
     - u_ring.u_node.errors[30]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[30]$_DFF_P_/QN
   * - shift
     - FF
     - 13.0
     - 37.6
     - u_ring.u_node.errors[15]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[15]$_DFF_P_/QN
   * - shift
     - FF
     - 13.1
     - 34.1
     - u_ring.u_node.errors[6]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[6]$_DFF_P_/QN
   * - shift
     - FF
     - 13.3
     - 37.1
     - u_ring.u_node.errors[29]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[29]$_DFF_P_/QN
   * - shift
     - FF
     - 13.4
     - 36.5
     - u_ring.u_node.drops[7]$_DFFE_PP_/D
     - u_ring.u_drops.snapshot[7]$_DFF_P_/QN
   * - shift
     - FF
     - 13.5
     - 35.4
     - u_ring.u_node.errors[11]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[11]$_DFF_P_/QN
   * - shift
     - FF
     - 13.5
     - 37.2
     - u_ring.u_node.drops[16]$_DFFE_PP_/D
     - u_ring.u_drops.snapshot[16]$_DFF_P_/QN
   * - shift
     - FF
     - 13.5
     - 35.0
     - u_ring.u_node.errors[14]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[14]$_DFF_P_/QN
   * - shift
     - FF
     - 13.6
     - 34.7
     - u_ring.u_node.errors[3]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[3]$_DFF_P_/QN
   * - shift
     - FF
     - 13.8
     - 35.5
     - u_ring.u_node.errors[27]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[27]$_DFF_P_/QN
   * - shift
     - FF
     - 13.9
     - 38.9
     - u_ring.u_node.drops[19]$_DFFE_PP_/D
     - u_ring.u_drops.snapshot[19]$_DFF_P_/QN
   * - shift
     - FF
     - 13.9
     - 33.9
     - u_ring.u_node.drops[5]$_DFFE_PP_/D
     - u_ring.u_drops.snapshot[5]$_DFF_P_/QN
   * - shift
     - FF
     - 14.0
     - 36.9
     - u_ring.u_node.drops[30]$_DFFE_PP_/D
     - u_ring.u_drops.snapshot[30]$_DFF_P_/QN
   * - shift
     - FF
     - 14.1
     - 36.5
     - u_ring.u_node.errors[13]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[13]$_DFF_P_/QN
   * - shift
     - FF
     - 14.1
     - 38.8
     - u_ring.u_node.drops[22]$_DFFE_PP_/D
     - u_ring.u_drops.snapshot[22]$_DFF_P_/QN
   * - shift
     - FF
     - 14.1
     - 41.5
     - u_ring.u_node.errors[22]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[22]$_DFF_P_/QN


Clock arrival at sampled registers in func mode, the flow's corner less sign-off's (ps)

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - registers
     - mean
     - least
     - most
   * - SS
     - clk_f
     - 823
     - -1.2
     - -6.6
     - +0.2
   * - SS
     - clk_h
     - 185
     - -1.5
     - -3.3
     - +0.3
   * - SS
     - clk_q
     - 260
     - +0.1
     - -0.9
     - +1.3
   * - SS
     - clk_ring
     - 21
     - -0.1
     - -0.1
     - -0.0
   * - FF
     - clk_f
     - 823
     - -1.4
     - -6.0
     - -0.2
   * - FF
     - clk_h
     - 185
     - -1.6
     - -2.6
     - -0.5
   * - FF
     - clk_q
     - 260
     - -0.4
     - -1.0
     - +0.2
   * - FF
     - clk_ring
     - 21
     - -0.0
     - -0.1
     - +0.0
