module fcib_egress (
  input  logic clk_f,
  input  logic scan_en,
  input  logic rst_f,

  input  logic pb_valid,
  output logic pb_ready,
  input  logic [255:0] pb_data,
  input  logic pb_sop,
  input  logic pb_eop,
  input  logic [4:0] pb_bytes,

  output logic ib_valid,
  output logic ib_sop,
  output logic ib_eop,
  output logic [4:0] ib_bytes,
  output logic [255:0] ib_data,
  input  logic [3:0] ib_crd_inc,
  output logic ib_up,

  output logic ev_packet_out
);

  // a whole block must wait behind the beat that is leaving, and the fourth
  // entry covers the registered pb_ready, so credited blocks leave back to back
  localparam int HEAD_DEPTH = 4;
  localparam int HEAD_WIDTH = 261;

  logic pop;
  logic [HEAD_DEPTH-1:0] head_valid;
  logic [HEAD_DEPTH-1:0][HEAD_WIDTH-1:0] head_entry;
  logic [HEAD_DEPTH-1:0] head_eop;

  fcib_pkt_fifo #(
    .WIDTH(HEAD_WIDTH),
    .DEPTH(HEAD_DEPTH)
  ) u_head (
    .clk_f(clk_f),
    .scan_en(scan_en),
    .rst_f(rst_f),
    .in_valid(pb_valid),
    .in_ready(pb_ready),
    .in_data({pb_bytes[4:2], pb_eop, pb_sop, pb_data}),
    .pop(pop),
    .entry_valid(head_valid),
    .entry_data(head_entry)
  );

  always_comb begin
    for (int index = 0; index < HEAD_DEPTH; index++) begin
      head_eop[index] = head_entry[index][257];
    end
  end

  // blocks of two beats, one credit each

  logic [3:0] credit_in;
  logic [15:0] credits;
  logic block_first;
  logic block_second;
  logic block_free;
  logic block_ready;
  logic credit_ok;
  logic block_go;
  logic [15:0] credit_sum;

  assign pop = block_first | block_second;

  // the next block starts after the second beat of this one, or right
  // after a block of one beat
  assign block_free = ~(block_first & ~head_eop[0]);

  always_comb begin
    if (pop) begin
      block_ready = head_valid[1] & (head_eop[1] | head_valid[2]);
    end else begin
      block_ready = head_valid[0] & (head_eop[0] | head_valid[1]);
    end
  end

  assign credit_ok = credits != '0 || credit_in != '0;
  assign block_go = block_free & block_ready & credit_ok;
  assign credit_sum = credits + 16'(credit_in);

  // credits returned while ib_up is 0 are dropped at the pin register
  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      ib_up <= 1'b0;
      credit_in <= '0;
      credits <= '0;
      block_first <= 1'b0;
      block_second <= 1'b0;
    end else begin
      ib_up <= 1'b1;
      credit_in <= ib_up ? ib_crd_inc : 4'd0;
      credits <= credit_sum - 16'(block_go);
      block_first <= block_go;
      block_second <= block_first & ~head_eop[0];
    end
  end

  // port registers

  logic [2:0] ib_words;

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      ib_valid <= 1'b0;
      ib_sop <= 1'b0;
      ib_eop <= 1'b0;
      ib_words <= '0;
    end else begin
      ib_valid <= pop;
      ib_sop <= pop & head_entry[0][256];
      ib_eop <= pop & head_eop[0];
      ib_words <= pop ? head_entry[0][260:258] : 3'd0;
    end
  end

  // packets are whole words
  assign ib_bytes = {ib_words, 2'b00};

  // the counter pulse is the port's own eop register
  assign ev_packet_out = ib_eop;

  logic [7:0] gclk_ib_data;

  fcib_cg #(.SLICES(8)) u_cg_ib_data (.clk(clk_f), .en(pop), .se(scan_en), .gclk(gclk_ib_data));

  for (genvar s = 0; s < 8; s++) begin : g_ib_data
    always_ff @(posedge gclk_ib_data[s]) begin
      ib_data[32*s +: 32] <= head_entry[0][32*s +: 32];
    end
  end

endmodule
