// Clock gate of one register group, cut into slices of about 16 to 32
// flops. Each slice has its own gate, which takes the place of its leaf
// cluster's buffer in the clock tree. The gate passes the clock while en is
// high, and while se (scan_en) is high, so that every scan flop shifts.
// en must come from registers of the gate's own clock domain, or be a
// domain reset from u_clkrst.
module fcib_cg #(
  parameter int SLICES = 1
) (
  input  logic              clk,
  input  logic              en,
  input  logic              se,
  output logic [SLICES-1:0] gclk
);

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    ICGx2_ASAP7_75t_SL u_icg (
      .CLK  (clk),
      .ENA  (en),
      .SE   (se),
      .GCLK (gclk[s])
    );
  end

endmodule
