module fcib_pkt_fifo #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 4
) (
  input  logic clk_f,
  input  logic rst_f,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic pop,
  output logic [DEPTH-1:0] entry_valid,
  output logic [DEPTH-1:0][WIDTH-1:0] entry_data
);

  // entries shift toward 0, so the head is always entry 0
  logic push;
  logic [DEPTH:0] kept;
  logic [DEPTH-1:0] place;
  logic [DEPTH-1:0] valid_next;

  assign push = in_valid & in_ready;

  always_comb begin
    kept = {1'b0, entry_valid};
    if (pop) begin
      kept = kept >> 1;
    end
  end

  // the pushed word lands on the first free entry after the pop
  assign place = {DEPTH{push}} & ~kept[DEPTH-1:0] & {kept[DEPTH-2:0], 1'b1};

  assign valid_next = kept[DEPTH-1:0] | place;

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      entry_valid <= '0;
      in_ready <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      in_ready <= ~valid_next[DEPTH-1];
    end
  end

  for (genvar index = 0; index < DEPTH - 1; index++) begin : g_entry
    always_ff @(posedge clk_f) begin
      if (place[index]) begin
        entry_data[index] <= in_data;
      end else if (pop) begin
        entry_data[index] <= entry_data[index + 1];
      end
    end
  end

  always_ff @(posedge clk_f) begin
    if (place[DEPTH-1]) begin
      entry_data[DEPTH-1] <= in_data;
    end
  end

endmodule
