module fcib_ring_counter #(
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        rst,
  input  logic        increment,
  input  logic        copy,
  output logic [31:0] snapshot
);

  logic        increment_taken;
  logic [15:0] count_low;
  logic [15:0] count_high;
  logic        carry;
  logic [15:0] count_high_next;

  // the event is registered first, since its source may be far away
  always_ff @(posedge clk) begin
    if (rst) begin
      increment_taken <= 1'b0;
    end else begin
      increment_taken <= increment;
    end
  end

  // count in two halves
  // The carry out of the low half is registered to keep each adder short.
  // The count is then the high half plus the carry, beside the low half.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_low <= '0;
      carry <= 1'b0;
    end else begin
      count_low <= count_low + 16'(increment_taken);
      carry <= increment_taken & (&count_low);
    end
  end

  assign count_high_next = count_high + 16'(carry);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_high <= '0;
    end else begin
      count_high <= count_high_next;
    end
  end

  // held for the ring node, which reads it only after the acknowledge
  // The snapshot has no reset, so it holds through a core reset as well, and
  // its gate opens on copy alone. copy is a clk_q register, so only a clk_q
  // counter may set GATED.
  if (GATED) begin : g_gated
    logic gclk_snapshot;

    fcib_cg u_cg_snapshot (.clk(clk), .en(copy), .se(scan_en), .gclk(gclk_snapshot));

    always_ff @(posedge gclk_snapshot) begin
      snapshot <= {count_high_next, count_low};
    end
  end else begin : g_held
    always_ff @(posedge clk) begin
      if (copy) begin
        snapshot <= {count_high_next, count_low};
      end
    end
  end

  snapshot_held: assert property (@(posedge clk) disable iff (test_mode || scan_en) !copy |=> snapshot === $past(snapshot));

endmodule
