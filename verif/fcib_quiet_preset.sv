`timescale 1ps/1ps

module fcib_quiet_preset (
  input logic clk_ring,
  input logic rst_ring
);

  logic enabled;

  initial enabled = $test$plusargs("quiet_preset");

  // QUIET is forced to 1 as the node leaves reset and released after the next
  // clk_ring edge. The register then holds 1 until a ring write changes it, and
  // the first configuration copy, which can load on that edge, carries 1.
  always @(negedge rst_ring) begin
    if (enabled) begin
      force u_node.quiet = 1'b1;
      @(posedge clk_ring);
      #1;
      release u_node.quiet;
      $display("quiet preset: QUIET at 1 from %0t ps", $time);
    end
  end

endmodule

bind fcib_ring fcib_quiet_preset u_quiet_preset (
  .clk_ring (clk_ring),
  .rst_ring (rst_ring)
);
