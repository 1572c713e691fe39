module fcib_pkt_fifo #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 4
) (
  input  logic clk_f,
  input  logic scan_en,
  input  logic rst_f,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic pop,
  output logic [DEPTH-1:0] entry_valid,
  output logic [DEPTH-1:0][WIDTH-1:0] entry_data
);

  localparam int SLICES = (WIDTH + 31) / 32;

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

  // each entry is gated in even slices of its columns
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic load;
    logic [WIDTH-1:0] entry_next;
    logic [SLICES-1:0] gclk_entry;

    if (index < DEPTH - 1) begin : g_shift
      assign load = place[index] | pop;
      assign entry_next = place[index] ? in_data : entry_data[index + 1];
    end else begin : g_tail
      assign load = place[index];
      assign entry_next = in_data;
    end

    fcib_cg #(.SLICES(SLICES)) u_cg_entry (.clk(clk_f), .en(load), .se(scan_en), .gclk(gclk_entry));

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      localparam int FIRST = s * WIDTH / SLICES;
      localparam int LAST = (s + 1) * WIDTH / SLICES - 1;

      always_ff @(posedge gclk_entry[s]) begin
        entry_data[index][LAST:FIRST] <= entry_next[LAST:FIRST];
      end
    end
  end

endmodule
