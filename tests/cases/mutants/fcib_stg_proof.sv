module fcib_stg_proof
  import fcib_pkg::*;
(
  input  logic         clk_f,
  input  logic         rst_n,

  input  logic         ing_valid,
  input  logic [511:0] ing_data,
  input  logic         ing_sof,
  input  logic         ing_eof,
  input  logic [6:0]   ing_bytes,
  input  logic [7:0]   ing_strip,
  input  logic         ing_abort,
  output logic         stg_room,

  output logic         frec_valid,
  input  logic         frec_ready,
  output logic [6:0]   frec_page,
  output logic [11:0]  frec_bytes,

  input  logic         swr_valid,
  output logic         swr_ready,
  input  logic [6:0]   swr_page,
  input  logic [2:0]   swr_beat,
  input  logic [255:0] swr_data,

  input  logic         rq_valid,
  output logic         rq_ready,
  input  logic [6:0]   rq_page,
  input  logic [11:0]  rq_bytes,
  input  logic         rq_drop,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [255:0] rd_data,
  output logic         rd_last
);

  logic        rst_f;
  logic        h_phase;
  logic [1:0]  q_phase;
  logic [6:0]  record_page;
  logic [11:0] record_bytes;

  // the engine takes frec_page only for a stored frame, whose record is valid,
  // and never reads frec_bytes, so both are compared only while frec_valid is 1
  assign frec_page = frec_valid ? record_page : 7'd0;
  assign frec_bytes = frec_valid ? record_bytes : 12'd0;

  fcib_clkrst u_clkrst (
    .clk_f         (clk_f),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .clk_h         (),
    .clk_q         (),
    .clk_h_fwd_out (),
    .clk_q_fwd_out (),
    .rst_f         (rst_f),
    .rst_h         (),
    .rst_q         (),
    .q_phase       (q_phase),
    .h_phase       (h_phase),
    .hq_phase      ()
  );

  fcib_staging u_stg (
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
    .frec_page  (record_page),
    .frec_bytes (record_bytes),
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

endmodule
