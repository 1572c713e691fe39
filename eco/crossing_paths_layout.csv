launch,capture,endpoint,reason
clk_f,clk_h,u_clkrst.hq_phase/D,"hq_phase takes hq_next, a clk_f flop of u_clkrst that changes only at the end of a cycle with h_phase = 0, which is no clk_h edge."
clk_f,clk_h,u_ing.room_q/D,"stg_room from the staging free list, a clk_f register that changes only at clk_f edges that are no clk_h edge, taken by u_ing at its own edge before it starts a frame. rst_h reaches the same register."
clk_f,clk_h,u_ing.*/D u_ring.u_frames_in.*/D,"rst_h from the reset sequencer into the ingress registers and the clk_h frame counter. The domain resets change only at the clk_f edge one cycle before a clk_q edge, which is no clk_h edge."
clk_f,clk_h,u_ing.hdr_xfer_len/SI,"A scan chain passes from the clk_f tree to the clk_h tree through the lockup latch scan_lockup_0. This is a shift path, timed in the functional mode because the SI check does not depend on scan_en."
clk_f,clk_h,u_ing.*/SI,"scan_in into the first flop of a chain in the clk_h tree. This is a shift path, and it is timed in the functional mode because the scan flop's SI check does not depend on scan_en."
clk_f,clk_q,u_xqe.job_valid/D,"job_ready of the packet job (clk_q to clk_f, valid/ready) from the packet builder, which changes one clk_f cycle after a clk_q edge, and rst_q."
clk_f,clk_q,u_xqe.ctx_addr/D u_xqe.ctx_ce/D u_xqe.frame_bytes/D u_xqe.frame_known/D u_xqe.frame_stored/D u_xqe.job_page/D u_xqe.last_qp/D u_xqe.op_class/D u_xqe.op_slot/D u_xqe.ord_addr/D u_xqe.ord_ce/D u_xqe.qps_re/D u_xqe.step/D,"Frame record from u_stg to u_xqe (clk_f to clk_q, valid/ready), whose valid, page and bytes the engine's sequencer takes at a clk_q edge. u_stg changes them one clk_f cycle after a clk_q edge."
clk_f,clk_q,u_xqe.u_dsc_in.op_valid/D,"rst_q from the reset sequencer into the descriptor input port. The domain resets change only at the clk_f edge one cycle before a clk_q edge."
clk_f,clk_q,u_xqe.u_dsc_in.*/D,"swr_ready of the SEND payload (clk_q to clk_f, valid/ready) from u_stg, which changes it one clk_f cycle after a clk_q edge. rst_q reaches some of these registers too."
clk_f,clk_q,u_xqe.u_dsc_out.ev_error/D,"rst_q from the reset sequencer into the descriptor output port. The domain resets change only at the clk_f edge one cycle before a clk_q edge."
clk_f,clk_q,u_xqe.u_dsc_out.*/D,"Descriptor words from u_pkt to u_xqe (clk_f to clk_q, valid/ready): data, last and valid, which the packet builder changes one clk_f cycle after a clk_q edge. rst_q reaches some of these registers too."
clk_f,clk_q,u_xqe.*/D u_ring.u_drops.*/D u_ring.u_errors.*/D u_ring.u_engine.*/D,"rst_q from the reset sequencer into the engine, the clk_q counters and the ring engine with its synchronisers. The domain resets change only at the clk_f edge one cycle before a clk_q edge."
clk_f,clk_q,u_ring.u_engine.u_cg_cfg.*/ENA,"rst_q in the enable of the ring engine's configuration gate, whose registers reset. rst_q is a clk_f register that changes one clk_f cycle before a clk_q edge, so the enable has one clk_f period less the gate's lead over its flops."
clk_f,clk_q,*/SI,"scan_in into the first flop of a chain in the clk_q tree. This is a shift path, timed in the functional mode because the scan flop's SI check does not depend on scan_en."
clk_h,clk_f,u_stg.beat_*/D,"Beats from u_ing to u_stg (valid, data, sof, eof, bytes, strip and abort), clk_h registers that u_stg takes at a clk_h edge, one beat a clk_h cycle at most."
clk_h,clk_f,scan_out,"The last flop of a scan chain in the clk_h tree drives scan_out, whose output delay counts from clk_f. This is a shift path, timed in the functional mode as the port is not held."
clk_h,clk_q,u_xqe.*/D,"Header record from u_ing to u_xqe (clk_h to clk_q, valid/ready): kind, err, stored, the FC-2 header fields, xfer_ro, xfer_len and bytes. They change at clk_h edges and the sequencer takes them at a clk_q edge, as the transfer rule allows between clk_h and clk_q."
clk_h,clk_q,*/SI,"A scan chain passes from the clk_h tree to the clk_q tree through a lockup latch. This is a shift path, timed in the functional mode because the SI check does not depend on scan_en."
clk_q,clk_f,u_pkt.next_*/D u_pkt.rq_*/D,"Packet job from u_xqe to u_pkt (clk_q to clk_f, valid/ready), taken at a clk_q edge into the next-job registers and the page read request."
clk_q,clk_f,u_pkt.pdsc_taken/D,"pdsc_ready of the descriptor words (clk_f to clk_q, valid/ready) from u_xqe, which u_pkt samples at a clk_q edge."
clk_q,clk_f,u_pkt.pkt_pkey/D u_pkt.pkt_slid/D,"cfg_pkey and cfg_slid, clk_q settings that the ring's configuration copy writes, into the packet builder's header registers."
clk_q,clk_f,u_stg.frec_taken/D,"frec_ready of the frame record (clk_f to clk_q, valid/ready) from u_xqe, which u_stg samples at a clk_q edge."
clk_q,clk_f,u_stg.send_*/D,"SEND payload from u_xqe to u_stg (clk_q to clk_f, valid/ready): page, beat, data and valid, taken at a clk_q edge."
clk_q,clk_f,u_ring.u_packets_out.snapshot/D,"The snapshot command, a clk_q register that lasts one clk_q cycle, under which the clk_f packet counter copies itself."
clk_q,clk_f,scan_out,"The last flop of a scan chain in the clk_q tree drives scan_out, whose output delay counts from clk_f. This is a shift path, timed in the functional mode as the port is not held."
clk_q,clk_h,u_ing.enable_q/D,"cfg_enable, a clk_q setting that the ring's configuration copy writes, taken by u_ing at its own edge."
clk_q,clk_h,u_ing.hdr_*/D u_ing.record_*/D u_ing.slots_used/D u_ing.fc_ready/D,"hdr_ready of the header record (clk_h to clk_q, valid/ready) from u_xqe. u_ing takes it in the clk_h cycle that ends at a clk_q edge (hq_phase = 1), pops the record and may raise fc_ready."
clk_q,clk_h,u_ring.u_frames_in.snapshot/D,"The snapshot command, a clk_q register that lasts one clk_q cycle, under which the clk_h frame counter copies itself."
