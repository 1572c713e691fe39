module fcib_tx #(
  parameter int NUM_QP = 32
) (
  input  logic         clk_f,
  input  logic         clk_ring,
  input  logic         rst_n,
  input  logic         rst_ring_n,
  output logic         fc_clk,
  input  logic         fc_valid,
  output logic         fc_ready,
  input  logic [511:0] fc_data,
  input  logic         fc_sof,
  input  logic         fc_eof,
  input  logic [5:0]   fc_bytes,
  input  logic [2:0]   fc_port,
  input  logic         fc_err,
  output logic         ib_valid,
  output logic         ib_sop,
  output logic         ib_eop,
  output logic [4:0]   ib_bytes,
  output logic [255:0] ib_data,
  input  logic [3:0]   ib_crd_inc,
  output logic         ib_up,
  output logic         dsc_clk,
  input  logic         dsc_in_valid,
  output logic         dsc_in_ready,
  input  logic [127:0] dsc_in_data,
  output logic         dsc_out_valid,
  input  logic         dsc_out_ready,
  output logic [127:0] dsc_out_data,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks, resets and phases
  logic         clk_h;
  logic         clk_q;
  logic         clk_ring_tree;
  logic         rst_f;
  logic         rst_h;
  logic         rst_q;
  logic [1:0]   q_phase;
  logic         h_phase;
  logic         hq_phase;

  // ingress to staging
  logic         ing_valid;
  logic [511:0] ing_data;
  logic         ing_sof;
  logic         ing_eof;
  logic [6:0]   ing_bytes;
  logic [7:0]   ing_strip;
  logic         ing_abort;
  logic         stg_room;

  // header record
  logic         hdr_valid;
  logic         hdr_ready;
  logic [1:0]   hdr_kind;
  logic [3:0]   hdr_err;
  logic         hdr_stored;
  logic [2:0]   hdr_port;
  logic [7:0]   hdr_r_ctl;
  logic [7:0]   hdr_type;
  logic [23:0]  hdr_f_ctl;
  logic [7:0]   hdr_seq_id;
  logic [15:0]  hdr_seq_cnt;
  logic [15:0]  hdr_ox_id;
  logic [15:0]  hdr_rx_id;
  logic [31:0]  hdr_param;
  logic [31:0]  hdr_xfer_ro;
  logic [31:0]  hdr_xfer_len;
  logic [11:0]  hdr_bytes;

  // frame record
  logic         frec_valid;
  logic         frec_ready;
  logic [6:0]   frec_page;
  logic [11:0]  frec_bytes;

  // send payload
  logic         swr_valid;
  logic         swr_ready;
  logic [6:0]   swr_page;
  logic [2:0]   swr_beat;
  logic [255:0] swr_data;

  // packet job
  logic         job_valid;
  logic         job_ready;
  logic [2:0]   job_kind;
  logic [6:0]   job_page;
  logic [11:0]  job_bytes;
  logic [23:0]  job_psn;
  logic [11:0]  job_count;
  logic [2:0]   job_mtu;
  logic [15:0]  job_dlid;
  logic [23:0]  job_dqpn;
  logic [3:0]   job_sl;
  logic [63:0]  job_va;
  logic [31:0]  job_rkey;
  logic [31:0]  job_dma_len;
  logic [6:0]   job_qp;
  logic [127:0] job_word;

  // page read
  logic         rq_valid;
  logic         rq_ready;
  logic [6:0]   rq_page;
  logic [11:0]  rq_bytes;
  logic         rq_drop;
  logic         rd_valid;
  logic         rd_ready;
  logic [255:0] rd_data;
  logic         rd_last;

  // descriptor words from the packet builder
  logic         pdsc_valid;
  logic         pdsc_ready;
  logic [127:0] pdsc_data;
  logic         pdsc_last;

  // packet beats
  logic         pb_valid;
  logic         pb_ready;
  logic [255:0] pb_data;
  logic         pb_sop;
  logic         pb_eop;
  logic [4:0]   pb_bytes;

  // events and settings
  logic         ev_frame_in;
  logic         ev_packet_out;
  logic         ev_drop;
  logic         ev_error;
  logic         cfg_enable;
  logic [15:0]  cfg_slid;
  logic [15:0]  cfg_pkey;

  fcib_clkrst u_clkrst (
    .clk_f         (clk_f),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clk_h         (clk_h),
    .clk_q         (clk_q),
    .clk_h_fwd_out (fc_clk),
    .clk_q_fwd_out (dsc_clk),
    .rst_f         (rst_f),
    .rst_h         (rst_h),
    .rst_q         (rst_q),
    .q_phase       (q_phase),
    .h_phase       (h_phase),
    .hq_phase      (hq_phase)
  );

  // ring clock bypass
  // in test mode the ring registers shift on the clk_f pin with the rest
  fcib_ckmux u_ring_clk_mux (
    .a   (clk_ring),
    .b   (clk_f),
    .sel (test_mode),
    .y   (clk_ring_tree)
  );

  fcib_ingress u_ing (
    .scan_en       (scan_en),
    .clk_h        (clk_h),
    .rst_h        (rst_h),
    .hq_phase     (hq_phase),
    .cfg_enable   (cfg_enable),
    .fc_valid     (fc_valid),
    .fc_data      (fc_data),
    .fc_sof       (fc_sof),
    .fc_eof       (fc_eof),
    .fc_bytes     (fc_bytes),
    .fc_port      (fc_port),
    .fc_err       (fc_err),
    .fc_ready     (fc_ready),
    .stg_room     (stg_room),
    .ing_valid    (ing_valid),
    .ing_data     (ing_data),
    .ing_sof      (ing_sof),
    .ing_eof      (ing_eof),
    .ing_bytes    (ing_bytes),
    .ing_strip    (ing_strip),
    .ing_abort    (ing_abort),
    .hdr_valid    (hdr_valid),
    .hdr_ready    (hdr_ready),
    .hdr_kind     (hdr_kind),
    .hdr_err      (hdr_err),
    .hdr_stored   (hdr_stored),
    .hdr_port     (hdr_port),
    .hdr_r_ctl    (hdr_r_ctl),
    .hdr_type     (hdr_type),
    .hdr_f_ctl    (hdr_f_ctl),
    .hdr_seq_id   (hdr_seq_id),
    .hdr_seq_cnt  (hdr_seq_cnt),
    .hdr_ox_id    (hdr_ox_id),
    .hdr_rx_id    (hdr_rx_id),
    .hdr_param    (hdr_param),
    .hdr_xfer_ro  (hdr_xfer_ro),
    .hdr_xfer_len (hdr_xfer_len),
    .hdr_bytes    (hdr_bytes),
    .ev_frame_in  (ev_frame_in)
  );

  fcib_staging u_stg (
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .clk_f      (clk_f),
    .rst_f      (rst_f),
    .h_phase    (h_phase),
    .q_phase    (q_phase),
    .ing_valid  (ing_valid),
    .ing_data   (ing_data),
    .ing_sof    (ing_sof),
    .ing_eof    (ing_eof),
    .ing_bytes  (ing_bytes),
    .ing_strip  (ing_strip),
    .ing_abort  (ing_abort),
    .stg_room   (stg_room),
    .frec_valid (frec_valid),
    .frec_ready (frec_ready),
    .frec_page  (frec_page),
    .frec_bytes (frec_bytes),
    .swr_valid  (swr_valid),
    .swr_ready  (swr_ready),
    .swr_page   (swr_page),
    .swr_beat   (swr_beat),
    .swr_data   (swr_data),
    .rq_valid   (rq_valid),
    .rq_ready   (rq_ready),
    .rq_page    (rq_page),
    .rq_bytes   (rq_bytes),
    .rq_drop    (rq_drop),
    .rd_valid   (rd_valid),
    .rd_ready   (rd_ready),
    .rd_data    (rd_data),
    .rd_last    (rd_last)
  );

  fcib_xqe #(
    .NUM_QP (NUM_QP)
  ) u_xqe (
    .scan_en       (scan_en),
    .clk_q         (clk_q),
    .rst_q         (rst_q),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_kind      (hdr_kind),
    .hdr_err       (hdr_err),
    .hdr_stored    (hdr_stored),
    .hdr_port      (hdr_port),
    .hdr_r_ctl     (hdr_r_ctl),
    .hdr_type      (hdr_type),
    .hdr_f_ctl     (hdr_f_ctl),
    .hdr_seq_id    (hdr_seq_id),
    .hdr_seq_cnt   (hdr_seq_cnt),
    .hdr_ox_id     (hdr_ox_id),
    .hdr_rx_id     (hdr_rx_id),
    .hdr_param     (hdr_param),
    .hdr_xfer_ro   (hdr_xfer_ro),
    .hdr_xfer_len  (hdr_xfer_len),
    .hdr_bytes     (hdr_bytes),
    .frec_valid    (frec_valid),
    .frec_ready    (frec_ready),
    .frec_page     (frec_page),
    .frec_bytes    (frec_bytes),
    .swr_valid     (swr_valid),
    .swr_ready     (swr_ready),
    .swr_page      (swr_page),
    .swr_beat      (swr_beat),
    .swr_data      (swr_data),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_kind      (job_kind),
    .job_page      (job_page),
    .job_bytes     (job_bytes),
    .job_psn       (job_psn),
    .job_count     (job_count),
    .job_mtu       (job_mtu),
    .job_dlid      (job_dlid),
    .job_dqpn      (job_dqpn),
    .job_sl        (job_sl),
    .job_va        (job_va),
    .job_rkey      (job_rkey),
    .job_dma_len   (job_dma_len),
    .job_qp        (job_qp),
    .job_word      (job_word),
    .pdsc_valid    (pdsc_valid),
    .pdsc_ready    (pdsc_ready),
    .pdsc_data     (pdsc_data),
    .pdsc_last     (pdsc_last),
    .dsc_in_valid  (dsc_in_valid),
    .dsc_in_ready  (dsc_in_ready),
    .dsc_in_data   (dsc_in_data),
    .dsc_out_valid (dsc_out_valid),
    .dsc_out_ready (dsc_out_ready),
    .dsc_out_data  (dsc_out_data),
    .ev_drop       (ev_drop),
    .ev_error      (ev_error)
  );

  fcib_pktbld u_pkt (
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .clk_f       (clk_f),
    .rst_f       (rst_f),
    .q_phase     (q_phase),
    .cfg_slid    (cfg_slid),
    .cfg_pkey    (cfg_pkey),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_kind    (job_kind),
    .job_page    (job_page),
    .job_bytes   (job_bytes),
    .job_psn     (job_psn),
    .job_count   (job_count),
    .job_mtu     (job_mtu),
    .job_dlid    (job_dlid),
    .job_dqpn    (job_dqpn),
    .job_sl      (job_sl),
    .job_va      (job_va),
    .job_rkey    (job_rkey),
    .job_dma_len (job_dma_len),
    .job_qp      (job_qp),
    .job_word    (job_word),
    .rq_valid    (rq_valid),
    .rq_ready    (rq_ready),
    .rq_page     (rq_page),
    .rq_bytes    (rq_bytes),
    .rq_drop     (rq_drop),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_data     (rd_data),
    .rd_last     (rd_last),
    .pdsc_valid  (pdsc_valid),
    .pdsc_ready  (pdsc_ready),
    .pdsc_data   (pdsc_data),
    .pdsc_last   (pdsc_last),
    .pb_valid    (pb_valid),
    .pb_ready    (pb_ready),
    .pb_data     (pb_data),
    .pb_sop      (pb_sop),
    .pb_eop      (pb_eop),
    .pb_bytes    (pb_bytes)
  );

  fcib_egress u_egr (
    .scan_en       (scan_en),
    .clk_f         (clk_f),
    .rst_f         (rst_f),
    .pb_valid      (pb_valid),
    .pb_ready      (pb_ready),
    .pb_data       (pb_data),
    .pb_sop        (pb_sop),
    .pb_eop        (pb_eop),
    .pb_bytes      (pb_bytes),
    .ib_valid      (ib_valid),
    .ib_sop        (ib_sop),
    .ib_eop        (ib_eop),
    .ib_bytes      (ib_bytes),
    .ib_data       (ib_data),
    .ib_crd_inc    (ib_crd_inc),
    .ib_up         (ib_up),
    .ev_packet_out (ev_packet_out)
  );

  fcib_ring u_ring (
    .scan_en       (scan_en),
    .clk_ring       (clk_ring_tree),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .clk_q          (clk_q),
    .rst_q          (rst_q),
    .clk_h          (clk_h),
    .rst_h          (rst_h),
    .clk_f          (clk_f),
    .rst_f          (rst_f),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ev_frame_in    (ev_frame_in),
    .ev_packet_out  (ev_packet_out),
    .ev_drop        (ev_drop),
    .ev_error       (ev_error),
    .cfg_enable     (cfg_enable),
    .cfg_slid       (cfg_slid),
    .cfg_pkey       (cfg_pkey)
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
