`timescale 1ns/1ps

module fcib_tb_dsc_check #(
  parameter int MAX_WORDS = 1024,
  parameter int MAX_DESCS = 1024
) (
  input  logic         dsc_clk,
  input  int           cycle,
  input  logic         armed,
  input  logic         core_reset,
  input  logic         dsc_out_valid,
  input  logic [127:0] dsc_out_data,
  output logic         dsc_out_ready,
  input  int           ready_mode,
  input  int           ready_percent,
  input  int           flush_seq,
  input  int           clear_seq,
  input  int           cut_upto,
  input  int           cut_seq,
  input  int           query,
  output logic         query_matched,
  output int           matched_upto,
  output int           errors_seen,
  output int           drops_seen,
  output int           errors
);

  localparam int CLASSES = 5;
  localparam int SETUP_DONE = 0;
  localparam int SEND_DONE = 1;
  localparam int FRAME_OUT = 2;
  localparam int FRAME_ERROR = 3;
  localparam int DESC_ERROR = 4;

  logic [127:0] words [0:MAX_WORDS-1];
  logic [127:0] masks [0:MAX_WORDS-1];
  logic [63:0] table_ [0:MAX_DESCS-1];
  logic [31:0] sizes [0:5];
  string test;

  int total;
  int class_head [0:CLASSES-1];
  int next_same [0:MAX_DESCS-1];
  logic [1:0] state [0:MAX_DESCS-1];

  logic [127:0] collected [0:255];
  int collected_count;
  int collected_need;
  logic stalled;
  logic [127:0] stalled_data;
  int flush_done;
  int clear_done;
  int cut_done;
  int reported;

  assign query_matched = (query < total) && (state[query] != 2'd0);

  initial begin
    int tail [0:CLASSES-1];
    int klass;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    $readmemh($sformatf("tests/cases/%s/sizes.hex", test), sizes);
    $readmemh($sformatf("tests/cases/%s/dout.hex", test), words);
    $readmemh($sformatf("tests/cases/%s/dout_mask.hex", test), masks);
    $readmemh($sformatf("tests/cases/%s/dout_table.hex", test), table_);
    total = int'(sizes[5]);
    for (int c = 0; c < CLASSES; c++) begin
      class_head[c] = -1;
      tail[c] = -1;
    end
    for (int d = 0; d < total; d++) begin
      klass = int'(table_[d][50:48]);
      next_same[d] = -1;
      state[d] = 2'd0;
      if (tail[klass] < 0) class_head[klass] = d;
      else next_same[tail[klass]] = d;
      tail[klass] = d;
    end
    collected_count = 0;
    collected_need = 0;
    stalled = 1'b0;
    stalled_data = '0;
    flush_done = 0;
    clear_done = 0;
    cut_done = 0;
    matched_upto = 0;
    errors_seen = 0;
    drops_seen = 0;
    reported = 0;
    errors = 0;
    dsc_out_ready = 1'b0;
  end

  task automatic fail(string message);
    errors++;
    if (reported < 20) $display("ERROR %0.1f ns cycle %0d dsc_out: %s", $realtime, cycle, message);
    reported++;
  endtask

  function automatic logic fits(int desc);
    int start;
    if (int'(table_[desc][47:32]) != collected_count) return 1'b0;
    start = int'(table_[desc][31:0]);
    for (int index = 0; index < collected_count; index++) begin
      if (((collected[index] ^ words[start + index]) & masks[start + index]) != '0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic settle_heads();
    for (int c = 0; c < CLASSES; c++) begin
      while ((class_head[c] >= 0) && (state[class_head[c]] != 2'd0)) begin
        class_head[c] = next_same[class_head[c]];
      end
    end
    while ((matched_upto < total) && (state[matched_upto] != 2'd0)) matched_upto++;
  endtask

  task automatic match();
    logic [3:0] kind;
    logic [3:0] code;
    int klass;
    int desc;
    int start;

    kind = collected[0][127:124];
    code = collected[0][123:120];
    case (kind)
      4'd1: klass = SETUP_DONE;
      4'd2: klass = SEND_DONE;
      4'd3: klass = FRAME_OUT;
      default: begin
        if ((code >= 4'd1 && code <= 4'd6) || code == 4'd10 || code == 4'd12) klass = FRAME_ERROR;
        else klass = DESC_ERROR;
      end
    endcase
    if (kind == 4'd4) begin
      errors_seen++;
      if (klass == FRAME_ERROR) drops_seen++;
    end

    desc = class_head[klass];
    if (klass == SETUP_DONE || klass == SEND_DONE) begin
      while ((desc >= 0) && ((state[desc] != 2'd0) || !fits(desc))) desc = next_same[desc];
      if (desc < 0) begin
        fail($sformatf("unexpected %08x_%08x_%08x_%08x", collected[0][127:96], collected[0][95:64],
                       collected[0][63:32], collected[0][31:0]));
        return;
      end
    end else begin
      if (desc < 0) begin
        fail($sformatf("unexpected %08x_%08x_%08x_%08x", collected[0][127:96], collected[0][95:64],
                       collected[0][63:32], collected[0][31:0]));
        return;
      end
      if (!fits(desc)) begin
        start = int'(table_[desc][31:0]);
        fail($sformatf("expected descriptor %0d %08x_%08x_%08x_%08x, seen %08x_%08x_%08x_%08x (%0d words of %0d)",
                       desc, words[start][127:96], words[start][95:64], words[start][63:32],
                       words[start][31:0], collected[0][127:96], collected[0][95:64],
                       collected[0][63:32], collected[0][31:0], collected_count,
                       int'(table_[desc][47:32])));
      end
    end
    state[desc] = 2'd1;
    settle_heads();
  endtask

  always @(negedge dsc_clk) begin
    if (flush_seq != flush_done) begin
      flush_done = flush_seq;
      collected_count = 0;
      stalled = 1'b0;
    end
    if (clear_seq != clear_done) begin
      clear_done = clear_seq;
      errors_seen = 0;
      drops_seen = 0;
    end
    if (cut_seq != cut_done) begin
      cut_done = cut_seq;
      for (int d = 0; d < cut_upto; d++) begin
        if (state[d] == 2'd0) state[d] = 2'd2;
      end
      settle_heads();
    end

    case (ready_mode)
      1: dsc_out_ready = 1'b0;
      2: dsc_out_ready = ($urandom % 100) < ready_percent;
      default: dsc_out_ready = 1'b1;
    endcase

    if (armed && !core_reset && stalled && (!dsc_out_valid || (dsc_out_data != stalled_data))) begin
      fail("dsc_out_valid or data changed before the transfer");
    end
    stalled = armed && dsc_out_valid && !dsc_out_ready;
    stalled_data = dsc_out_data;

    if (armed && dsc_out_valid && dsc_out_ready) begin
      if (collected_count == 0) begin
        collected_need = 1;
        if (dsc_out_data[127:124] == 4'd3) collected_need = 1 + (int'(dsc_out_data[115:104]) + 15) / 16;
      end
      if (collected_count < 256) collected[collected_count] = dsc_out_data;
      collected_count++;
      if (collected_count == collected_need) begin
        match();
        collected_count = 0;
      end
    end
  end

endmodule
