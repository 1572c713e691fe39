`timescale 1ns/1ps

module fcib_tb_fc_mac #(
  parameter int MAX_BEATS = 4096,
  parameter int MAX_FRAMES = 1024
) (
  input  logic         fc_clk,
  input  logic         fc_ready,
  output logic         fc_valid,
  output logic [511:0] fc_data,
  output logic         fc_sof,
  output logic         fc_eof,
  output logic [5:0]   fc_bytes,
  output logic [2:0]   fc_port,
  output logic         fc_err,
  input  logic         core_reset,
  input  int           limit,
  input  int           flush_seq,
  input  int           flush_to,
  input  int           clear_seq,
  output int           sent,
  output int           frames_in,
  output int           errors
);

  logic [511:0] beats [0:MAX_BEATS-1];
  logic [63:0] frame_table [0:MAX_FRAMES-1];
  string test;

  int current;
  int beat;
  int beat_count;
  int gap;
  logic in_frame;
  logic taken;
  int flush_done;
  int clear_done;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    $readmemh($sformatf("tests/cases/%s/frames.hex", test), beats);
    $readmemh($sformatf("tests/cases/%s/frame_table.hex", test), frame_table);
    current = 0;
    beat = 0;
    beat_count = 0;
    gap = 0;
    in_frame = 1'b0;
    taken = 1'b0;
    sent = 0;
    frames_in = 0;
    errors = 0;
    flush_done = 0;
    clear_done = 0;
    fc_valid = 1'b0;
    fc_data = '0;
    fc_sof = 1'b0;
    fc_eof = 1'b0;
    fc_bytes = '0;
    fc_port = '0;
    fc_err = 1'b0;
  end

  function automatic logic [511:0] noise();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  // drive at the falling edge, so the DUT samples a stable beat
  always @(negedge fc_clk) begin
    int size;

    if (taken) begin
      if (beat == beat_count - 1) begin
        in_frame = 1'b0;
        current++;
        sent++;
        frames_in++;
        gap = 0;
      end else begin
        beat++;
      end
    end

    // fc_ready holds from the first beat of a frame to its last
    if (in_frame && (beat > 0) && !fc_ready && !core_reset) begin
      errors++;
      if (errors < 20) $display("ERROR %0.1f ns fc: fc_ready fell inside frame %0d", $realtime, current);
    end

    // a reset drops the frame in transfer and every frame released before it
    if (flush_seq != flush_done) begin
      flush_done = flush_seq;
      in_frame = 1'b0;
      current = flush_to;
      sent = flush_to;
    end
    if (clear_seq != clear_done) begin
      clear_done = clear_seq;
      frames_in = 0;
    end

    if (!in_frame && current < limit) begin
      if (gap < int'(frame_table[current][63:56])) begin
        gap++;
      end else begin
        in_frame = 1'b1;
        beat = 0;
        size = int'(frame_table[current][47:32]);
        beat_count = (size + 63) / 64;
      end
    end

    fc_data = noise();
    fc_port = 3'($urandom);
    fc_bytes = 6'($urandom);
    fc_err = 1'($urandom);
    fc_sof = 1'($urandom);
    fc_eof = 1'($urandom);
    if (in_frame) begin
      size = int'(frame_table[current][47:32]);
      fc_valid = 1'b1;
      fc_data = beats[int'(frame_table[current][31:0]) + beat];
      fc_sof = (beat == 0);
      fc_eof = (beat == beat_count - 1);
      if (beat == 0) fc_port = frame_table[current][50:48];
      if (beat == beat_count - 1) begin
        fc_bytes = 6'(size % 64);
        fc_err = frame_table[current][51];
      end
    end else begin
      fc_valid = 1'b0;
    end
    taken = fc_valid && fc_ready;
  end

endmodule
