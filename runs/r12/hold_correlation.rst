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
     - 15,503
     - +21.5
     - -27.2
     - -21.2
     - -2.3
     - -50.4
     - none
   * - func
     - TT
     - 23,509
     - +14.9
     - -12.6
     - -7.6
     - -1.8
     - -37.0
     - none
   * - func
     - FF
     - 27,801
     - +6.1
     - +0.2
     - +4.1
     - +7.5
     - -28.8
     - none
   * - shift
     - SS
     - 16,232
     - +16.0
     - -26.2
     - -0.8
     - +18.5
     - -44.2
     - ports 1, ports of clk_ring 1
   * - shift
     - TT
     - 23,682
     - +13.2
     - -12.0
     - +11.3
     - +17.9
     - -45.3
     - ports 1, ports of clk_ring 1
   * - shift
     - FF
     - 28,131
     - +7.1
     - +0.1
     - +19.6
     - +26.1
     - -21.7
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
     - 5
     - -1.6
     - -0.4
     - -0.4
     - -4.0
   * - func
     - FF
     - crossing clk_f to clk_q
     - 166
     - -0.8
     - +0.7
     - +1.3
     - -6.0
   * - func
     - FF
     - crossing clk_h to clk_f
     - 527
     - +3.0
     - +4.6
     - +5.5
     - +1.2
   * - func
     - FF
     - crossing clk_h to clk_q
     - 241
     - +2.0
     - +5.2
     - +5.8
     - -6.0
   * - func
     - FF
     - crossing clk_q to clk_f
     - 573
     - +3.1
     - +6.6
     - +7.5
     - -6.5
   * - func
     - FF
     - crossing clk_q to clk_h
     - 10
     - -2.0
     - -0.4
     - -0.4
     - -2.2
   * - func
     - FF
     - gate enables
     - 8
     - +0.8
     - +1.0
     - +1.0
     - +0.5
   * - func
     - FF
     - memory inputs
     - 1,054
     - +1.3
     - +3.2
     - +4.7
     - -2.1
   * - func
     - FF
     - ports
     - 359
     - -12.4
     - +1.8
     - +2.9
     - -28.8
   * - func
     - FF
     - ports of clk_ring
     - 78
     - -2.2
     - -1.3
     - -1.3
     - -5.3
   * - func
     - FF
     - scan SI
     - 15,397
     - +0.6
     - +1.8
     - +4.7
     - -2.0
   * - func
     - FF
     - within clk_f
     - 6,758
     - -0.6
     - +2.8
     - +4.9
     - -14.1
   * - func
     - FF
     - within clk_h
     - 831
     - +0.8
     - +2.7
     - +4.2
     - -6.3
   * - func
     - FF
     - within clk_q
     - 1,625
     - -0.0
     - +3.1
     - +4.1
     - -15.5
   * - func
     - FF
     - within clk_ring
     - 169
     - +0.3
     - +1.1
     - +1.3
     - -5.1
   * - func
     - SS
     - crossing clk_f to clk_h
     - 1
     - -27.0
     - -27.0
     - -27.0
     - -27.0
   * - func
     - SS
     - crossing clk_f to clk_q
     - 18
     - -22.5
     - -16.1
     - -16.1
     - -27.3
   * - func
     - SS
     - crossing clk_h to clk_f
     - 61
     - -40.7
     - -25.9
     - -25.9
     - -50.4
   * - func
     - SS
     - crossing clk_h to clk_q
     - 65
     - -32.1
     - -22.9
     - -22.9
     - -42.0
   * - func
     - SS
     - crossing clk_q to clk_f
     - 6
     - -44.7
     - -44.1
     - -44.1
     - -45.3
   * - func
     - SS
     - crossing clk_q to clk_h
     - 1
     - -26.8
     - -26.8
     - -26.8
     - -26.8
   * - func
     - SS
     - ports
     - 3
     - -36.7
     - -36.3
     - -36.3
     - -37.2
   * - func
     - SS
     - ports of clk_ring
     - 12
     - -37.6
     - -32.7
     - -32.7
     - -41.2
   * - func
     - SS
     - scan SI
     - 13,123
     - -26.7
     - -21.2
     - -2.3
     - -41.2
   * - func
     - SS
     - within clk_f
     - 1,906
     - -29.7
     - -21.8
     - -10.6
     - -42.6
   * - func
     - SS
     - within clk_h
     - 209
     - -28.2
     - -21.8
     - -20.5
     - -36.5
   * - func
     - SS
     - within clk_q
     - 94
     - -28.4
     - -23.1
     - -23.1
     - -37.3
   * - func
     - SS
     - within clk_ring
     - 4
     - -26.2
     - -18.7
     - -18.7
     - -29.4
   * - func
     - TT
     - crossing clk_f to clk_h
     - 4
     - -13.7
     - -9.9
     - -9.9
     - -15.9
   * - func
     - TT
     - crossing clk_f to clk_q
     - 137
     - -12.8
     - -7.2
     - -6.8
     - -22.2
   * - func
     - TT
     - crossing clk_h to clk_f
     - 463
     - -19.9
     - -9.6
     - -8.5
     - -27.1
   * - func
     - TT
     - crossing clk_h to clk_q
     - 192
     - -14.1
     - -8.0
     - -8.0
     - -20.7
   * - func
     - TT
     - crossing clk_q to clk_f
     - 254
     - -20.6
     - -14.5
     - -11.8
     - -28.5
   * - func
     - TT
     - crossing clk_q to clk_h
     - 10
     - -15.2
     - -9.5
     - -9.5
     - -16.0
   * - func
     - TT
     - memory inputs
     - 237
     - -23.6
     - -20.7
     - -19.1
     - -26.2
   * - func
     - TT
     - ports
     - 144
     - -29.0
     - -11.6
     - -11.1
     - -37.0
   * - func
     - TT
     - ports of clk_ring
     - 77
     - -15.9
     - -13.3
     - -13.3
     - -20.0
   * - func
     - TT
     - scan SI
     - 15,328
     - -10.7
     - -7.5
     - -1.8
     - -22.9
   * - func
     - TT
     - within clk_f
     - 5,098
     - -15.4
     - -8.2
     - -4.0
     - -34.7
   * - func
     - TT
     - within clk_h
     - 573
     - -13.4
     - -6.9
     - -5.9
     - -19.7
   * - func
     - TT
     - within clk_q
     - 827
     - -15.5
     - -8.7
     - -7.5
     - -26.0
   * - func
     - TT
     - within clk_ring
     - 165
     - -15.6
     - -9.5
     - -7.3
     - -22.5
   * - shift
     - FF
     - crossing clk_f to clk_h
     - 12
     - +16.8
     - +19.5
     - +19.5
     - -1.2
   * - shift
     - FF
     - crossing clk_f to clk_q
     - 306
     - +14.8
     - +21.0
     - +22.0
     - -11.7
   * - shift
     - FF
     - crossing clk_h to clk_f
     - 526
     - -16.4
     - -14.8
     - -13.9
     - -18.1
   * - shift
     - FF
     - crossing clk_h to clk_q
     - 229
     - -3.4
     - -0.1
     - +0.4
     - -11.3
   * - shift
     - FF
     - crossing clk_q to clk_f
     - 341
     - -16.1
     - -13.3
     - -12.4
     - -21.7
   * - shift
     - FF
     - crossing clk_q to clk_h
     - 10
     - -9.5
     - -7.9
     - -7.9
     - -9.7
   * - shift
     - FF
     - gate enables
     - 8
     - +0.8
     - +1.0
     - +1.0
     - +0.5
   * - shift
     - FF
     - memory inputs
     - 1,054
     - +1.3
     - +3.2
     - +4.7
     - -2.1
   * - shift
     - FF
     - ports
     - 882
     - +7.0
     - +21.4
     - +26.1
     - -18.2
   * - shift
     - FF
     - ports of clk_ring
     - 93
     - +4.9
     - +7.7
     - +7.7
     - +1.4
   * - shift
     - FF
     - scan SI
     - 15,398
     - +0.6
     - +1.8
     - +22.9
     - -2.0
   * - shift
     - FF
     - within clk_f
     - 6,907
     - -0.8
     - +2.8
     - +4.9
     - -18.1
   * - shift
     - FF
     - within clk_h
     - 826
     - +0.8
     - +2.7
     - +4.2
     - -3.4
   * - shift
     - FF
     - within clk_q
     - 1,498
     - +0.0
     - +3.2
     - +4.1
     - -15.5
   * - shift
     - FF
     - within clk_ring
     - 41
     - -0.3
     - +1.3
     - +1.3
     - -5.1
   * - shift
     - SS
     - crossing clk_f to clk_h
     - 4
     - -10.4
     - -1.3
     - -1.3
     - -15.2
   * - shift
     - SS
     - crossing clk_f to clk_q
     - 206
     - -6.6
     - +11.2
     - +12.7
     - -32.2
   * - shift
     - SS
     - crossing clk_h to clk_q
     - 26
     - -39.0
     - -31.7
     - -31.7
     - -44.2
   * - shift
     - SS
     - crossing clk_q to clk_h
     - 1
     - -39.6
     - -39.6
     - -39.6
     - -39.6
   * - shift
     - SS
     - ports
     - 586
     - -8.6
     - +10.3
     - +13.2
     - -41.6
   * - shift
     - SS
     - ports of clk_ring
     - 76
     - -18.8
     - -10.5
     - -10.5
     - -26.9
   * - shift
     - SS
     - scan SI
     - 13,123
     - -26.7
     - -21.2
     - +18.5
     - -41.2
   * - shift
     - SS
     - within clk_f
     - 1,905
     - -29.7
     - -21.8
     - -10.6
     - -42.6
   * - shift
     - SS
     - within clk_h
     - 209
     - -28.2
     - -21.8
     - -20.5
     - -36.5
   * - shift
     - SS
     - within clk_q
     - 92
     - -28.3
     - -23.1
     - -23.1
     - -34.0
   * - shift
     - SS
     - within clk_ring
     - 4
     - -26.2
     - -18.7
     - -18.7
     - -29.4
   * - shift
     - TT
     - crossing clk_f to clk_h
     - 9
     - +4.7
     - +11.5
     - +11.5
     - +1.2
   * - shift
     - TT
     - crossing clk_f to clk_q
     - 267
     - +5.3
     - +15.7
     - +16.7
     - -28.3
   * - shift
     - TT
     - crossing clk_h to clk_f
     - 284
     - -40.0
     - -31.0
     - -30.4
     - -45.3
   * - shift
     - TT
     - crossing clk_h to clk_q
     - 168
     - -20.3
     - -14.6
     - -14.5
     - -27.3
   * - shift
     - TT
     - crossing clk_q to clk_f
     - 48
     - -39.3
     - -36.8
     - -36.8
     - -43.1
   * - shift
     - TT
     - crossing clk_q to clk_h
     - 10
     - -24.5
     - -18.8
     - -18.8
     - -25.3
   * - shift
     - TT
     - memory inputs
     - 237
     - -23.6
     - -20.7
     - -19.1
     - -26.2
   * - shift
     - TT
     - ports
     - 722
     - +1.8
     - +14.4
     - +17.0
     - -33.9
   * - shift
     - TT
     - ports of clk_ring
     - 77
     - -2.6
     - -0.1
     - -0.1
     - -6.7
   * - shift
     - TT
     - scan SI
     - 15,329
     - -10.7
     - -7.5
     - +17.9
     - -22.9
   * - shift
     - TT
     - within clk_f
     - 5,155
     - -15.6
     - -8.2
     - -4.0
     - -40.8
   * - shift
     - TT
     - within clk_h
     - 573
     - -13.4
     - -6.9
     - -5.9
     - -19.7
   * - shift
     - TT
     - within clk_q
     - 766
     - -15.2
     - -8.7
     - -7.5
     - -26.0
   * - shift
     - TT
     - within clk_ring
     - 37
     - -16.4
     - -7.3
     - -7.3
     - -22.5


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
     - 110
     - +3.1
     - +3.2
   * - func
     - 10 to 15
     - 1,981
     - +3.4
     - +4.3
   * - func
     - 15 to 20
     - 9,220
     - +3.2
     - +5.8
   * - func
     - 20 to 25
     - 4,370
     - +4.0
     - +5.9
   * - func
     - 25 to 30
     - 3,282
     - +3.9
     - +7.4
   * - func
     - 30 to 40
     - 4,533
     - +3.9
     - +6.4
   * - func
     - 40 to 60
     - 4,091
     - +4.9
     - +7.5
   * - func
     - 60 and over
     - 136
     - +4.4
     - +4.9
   * - shift
     - 0 to 10
     - 110
     - +1.4
     - +1.6
   * - shift
     - 10 to 15
     - 1,980
     - +1.6
     - +2.8
   * - shift
     - 15 to 20
     - 9,220
     - +1.3
     - +3.9
   * - shift
     - 20 to 25
     - 4,370
     - +1.6
     - +8.9
   * - shift
     - 25 to 30
     - 3,368
     - +19.2
     - +21.7
   * - shift
     - 30 to 40
     - 4,749
     - +20.3
     - +26.1
   * - shift
     - 40 to 60
     - 4,100
     - +20.5
     - +22.0
   * - shift
     - 60 and over
     - 141
     - +20.9
     - +22.9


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
     - +26.1
     - 12.9
     - 38.9
     - ports
     - u_clkrst.resetting$_DFF_P_/D
     - rst_n
   * - shift
     - FF
     - +22.9
     - 39.7
     - 62.6
     - scan SI
     - u_xqe.u_dsc_out.in_descriptor$_DFFE_PP_/SI
     - scan_in[14]
   * - shift
     - FF
     - +22.0
     - 29.2
     - 51.2
     - crossing clk_f to clk_q
     - u_xqe.u_dsc_out.skid_word[88]$_DFF_P_/D
     - u_pkt.pdsc_data[88]$_DFF_P_/QN
   * - shift
     - FF
     - +22.0
     - 16.2
     - 38.2
     - ports
     - u_ing.pin_data[429]$_DFF_P_/D
     - fc_data[429]
   * - shift
     - FF
     - +21.9
     - 30.3
     - 52.2
     - ports
     - u_ing.pin_data[489]$_DFF_P_/D
     - fc_data[489]
   * - shift
     - FF
     - +21.9
     - 14.2
     - 36.1
     - scan SI
     - u_xqe.qp_dlid[298]$_DFF_P_/SI
     - scan_in[13]
   * - shift
     - FF
     - +21.9
     - 8.5
     - 30.4
     - ports
     - u_ing.pin_data[363]$_DFF_P_/D
     - fc_data[363]
   * - shift
     - FF
     - +21.8
     - 14.2
     - 36.0
     - ports
     - u_ing.pin_data[478]$_DFF_P_/D
     - fc_data[478]
   * - shift
     - FF
     - +21.7
     - 8.0
     - 29.7
     - ports
     - u_ing.pin_data[347]$_DFF_P_/D
     - fc_data[347]
   * - shift
     - FF
     - +21.7
     - 20.9
     - 42.6
     - ports
     - u_ing.pin_data[476]$_DFF_P_/D
     - fc_data[476]
   * - shift
     - FF
     - +21.5
     - 21.3
     - 42.8
     - ports
     - u_ing.pin_data[438]$_DFF_P_/D
     - fc_data[438]
   * - shift
     - FF
     - +21.4
     - 23.0
     - 44.4
     - crossing clk_f to clk_q
     - u_xqe.u_dsc_out.skid_word[82]$_DFF_P_/D
     - u_pkt.pdsc_data[82]$_DFF_P_/QN
   * - shift
     - FF
     - +21.4
     - 13.5
     - 34.9
     - ports
     - u_ing.pin_data[377]$_DFF_P_/D
     - fc_data[377]
   * - shift
     - FF
     - +21.3
     - 28.5
     - 49.8
     - ports
     - u_ing.pin_data[488]$_DFF_P_/D
     - fc_data[488]
   * - shift
     - FF
     - +21.3
     - 7.1
     - 28.3
     - ports
     - u_ing.pin_data[372]$_DFF_P_/D
     - fc_data[372]
   * - shift
     - FF
     - +21.2
     - 20.3
     - 41.6
     - crossing clk_f to clk_q
     - u_xqe.u_dsc_out.skid_word[70]$_DFF_P_/D
     - u_pkt.pdsc_data[70]$_DFF_P_/QN
   * - shift
     - FF
     - +21.1
     - 11.0
     - 32.1
     - ports
     - u_ing.pin_data[463]$_DFF_P_/D
     - fc_data[463]
   * - shift
     - FF
     - +21.1
     - 8.2
     - 29.4
     - ports
     - u_ing.pin_data[362]$_DFF_P_/D
     - fc_data[362]
   * - shift
     - FF
     - +21.1
     - 21.3
     - 42.4
     - ports
     - u_ing.pin_data[501]$_DFF_P_/D
     - fc_data[501]
   * - shift
     - FF
     - +21.1
     - 23.9
     - 45.1
     - ports
     - u_ing.pin_data[354]$_DFF_P_/D
     - fc_data[354]
   * - shift
     - FF
     - +21.1
     - 25.7
     - 46.7
     - ports
     - u_ing.pin_data[496]$_DFF_P_/D
     - fc_data[496]
   * - shift
     - FF
     - +21.1
     - 16.3
     - 37.4
     - ports
     - u_ing.pin_data[424]$_DFF_P_/D
     - fc_data[424]
   * - shift
     - FF
     - +21.0
     - 10.6
     - 31.7
     - ports
     - u_ing.pin_data[480]$_DFF_P_/D
     - fc_data[480]
   * - shift
     - FF
     - +21.0
     - 17.3
     - 38.3
     - crossing clk_f to clk_q
     - u_xqe.u_dsc_out.skid_word[7]$_DFF_P_/D
     - u_pkt.pdsc_data[7]$_DFF_P_/QN
   * - shift
     - FF
     - +21.0
     - 26.4
     - 47.4
     - crossing clk_f to clk_q
     - u_xqe.u_dsc_out.skid_word[13]$_DFF_P_/D
     - u_pkt.pdsc_data[13]$_DFF_P_/QN


Ring crossings under 60 ps at sign-off, which the flow does not time for hold (shift FF 166, shift SS 56, shift TT 166)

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
     - 11.2
     - untimed
     - u_ring.u_node.u_snapshot_ack_sync.stage[0]$_DFF_P_/D
     - u_ring.u_engine.snapshot_ack$_DFF_P_/QN
   * - shift
     - FF
     - 11.4
     - untimed
     - u_ring.u_node.u_core_up_sync.stage[0]$_DFF_P_/D
     - u_ring.u_engine.core_up$_DFF_P_/QN
   * - shift
     - FF
     - 11.7
     - untimed
     - u_ring.u_node.u_config_ack_sync.stage[0]$_DFF_P_/D
     - u_ring.u_engine.config_ack$_DFF_P_/QN
   * - shift
     - TT
     - 17.4
     - untimed
     - u_ring.u_node.u_core_up_sync.stage[0]$_DFF_P_/D
     - u_ring.u_engine.core_up$_DFF_P_/QN
   * - shift
     - TT
     - 17.5
     - untimed
     - u_ring.u_node.u_snapshot_ack_sync.stage[0]$_DFF_P_/D
     - u_ring.u_engine.snapshot_ack$_DFF_P_/QN
   * - shift
     - TT
     - 18.1
     - untimed
     - u_ring.u_node.u_config_ack_sync.stage[0]$_DFF_P_/D
     - u_ring.u_engine.config_ack$_DFF_P_/QN
   * - shift
     - FF
     - 21.7
     - 35.3
     - u_ring.u_node.errors[6]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[6]$_DFF_P_/QN
   * - shift
     - FF
     - 22.0
     - 35.6
     - u_ring.u_node.errors[10]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[10]$_DFF_P_/QN
   * - shift
     - FF
     - 22.3
     - 34.4
     - u_ring.u_node.errors[7]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[7]$_DFF_P_/QN
   * - shift
     - FF
     - 22.3
     - 37.9
     - u_ring.u_node.errors[15]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[15]$_DFF_P_/QN
   * - shift
     - FF
     - 22.4
     - 35.0
     - u_ring.u_node.errors[13]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[13]$_DFF_P_/QN
   * - shift
     - FF
     - 22.4
     - 34.8
     - u_ring.u_node.errors[8]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[8]$_DFF_P_/QN
   * - shift
     - FF
     - 22.5
     - 67.8
     - u_ring.u_engine.cfg_pkey[6]$_DFF_P_/D
     - u_ring.u_node.config_hold_pkey[6]$_DFFE_PP_/QN
   * - shift
     - FF
     - 22.5
     - 35.0
     - u_ring.u_node.errors[14]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[14]$_DFF_P_/QN
   * - shift
     - FF
     - 22.6
     - 39.2
     - u_ring.u_node.packets_out[0]$_DFFE_PP_/D
     - u_ring.u_packets_out.snapshot[0]$_DFFE_PP_/QN
   * - shift
     - FF
     - 22.6
     - 35.2
     - u_ring.u_node.errors[12]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[12]$_DFF_P_/QN
   * - shift
     - FF
     - 22.7
     - 35.4
     - u_ring.u_node.errors[11]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[11]$_DFF_P_/QN
   * - shift
     - FF
     - 22.8
     - 93.4
     - u_ring.u_engine.cfg_pkey[2]$_DFF_P_/D
     - u_ring.u_node.config_hold_pkey[2]$_DFFE_PP_/QN
   * - shift
     - FF
     - 23.1
     - 89.8
     - u_ring.u_engine.cfg_enable$_DFF_P_/D
     - u_ring.u_node.config_hold_enable$_DFFE_PP_/QN
   * - shift
     - FF
     - 23.1
     - 89.7
     - u_ring.u_engine.cfg_slid[14]$_DFF_P_/D
     - u_ring.u_node.config_hold_slid[14]$_DFFE_PP_/QN
   * - shift
     - FF
     - 23.1
     - 35.0
     - u_ring.u_node.errors[9]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[9]$_DFF_P_/QN
   * - shift
     - FF
     - 23.1
     - 35.1
     - u_ring.u_node.packets_out[2]$_DFFE_PP_/D
     - u_ring.u_packets_out.snapshot[2]$_DFFE_PP_/QN
   * - shift
     - FF
     - 23.1
     - 38.7
     - u_ring.u_node.errors[29]$_DFFE_PP_/D
     - u_ring.u_errors.snapshot[29]$_DFF_P_/QN
   * - shift
     - FF
     - 23.6
     - 88.1
     - u_ring.u_engine.cfg_pkey[14]$_DFF_P_/D
     - u_ring.u_node.config_hold_pkey[14]$_DFFE_PP_/QN
   * - shift
     - FF
     - 23.8
     - 35.9
     - u_ring.u_node.drops[15]$_DFFE_PP_/D
     - u_ring.u_drops.snapshot[15]$_DFF_P_/QN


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
     - -3.0
     - -4.3
     - -1.0
   * - SS
     - clk_h
     - 185
     - -0.1
     - -1.5
     - +1.3
   * - SS
     - clk_q
     - 260
     - -0.9
     - -1.8
     - -0.1
   * - SS
     - clk_ring
     - 21
     - +0.5
     - +0.3
     - +0.6
   * - FF
     - clk_f
     - 823
     - -3.0
     - -3.9
     - -0.7
   * - FF
     - clk_h
     - 185
     - -0.7
     - -1.7
     - +0.2
   * - FF
     - clk_q
     - 260
     - -1.1
     - -1.6
     - -0.6
   * - FF
     - clk_ring
     - 21
     - +0.2
     - +0.1
     - +0.3
