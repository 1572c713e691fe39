`timescale 1ps/1ps

package fcib_duty_pkg;
  bit counting;
endpackage

// counting starts at the first release of the clk_f family's reset, which
// releases clk_h and clk_q on the same edge
module fcib_duty_start (
  input logic clk_f,
  input logic rst_f
);

  bit seen_reset;

  always @(posedge clk_f) begin
    if (rst_f) seen_reset = 1'b1;
    else if (seen_reset) fcib_duty_pkg::counting = 1'b1;
  end

endmodule

// rising edges of one gate's clock, and those at which en, se or either was
// high, written to the file that +gate_duty= names at the end of the run
module fcib_cg_duty #(
  parameter int SLICES = 1
) (
  input logic clk,
  input logic en,
  input logic se
);

  longint edges = 0;
  longint en_high = 0;
  longint se_high = 0;
  longint open_high = 0;
  longint last_ps = -1;
  longint period_ps = 0;
  string path;
  int fd;

  always @(posedge clk) begin
    if (fcib_duty_pkg::counting) begin
      edges++;
      if (en) en_high++;
      if (se) se_high++;
      if (en || se) open_high++;
      if (last_ps >= 0 && (period_ps == 0 || $time - last_ps < period_ps)) period_ps = $time - last_ps;
    end
    last_ps = $time;
  end

  final begin
    if ($value$plusargs("gate_duty=%s", path)) begin
      fd = $fopen(path, "a");
      if (fd == 0) $error("gate duty: cannot write %s", path);
      $fwrite(fd, "gate %m slices %0d edges %0d en %0d se %0d open %0d period_ps %0d\n", SLICES, edges, en_high,
              se_high, open_high, period_ps);
      $fclose(fd);
    end
  end

endmodule

bind fcib_tx fcib_duty_start u_duty_start (
  .clk_f (clk_f),
  .rst_f (rst_f)
);

bind fcib_cg fcib_cg_duty #(.SLICES(SLICES)) u_duty (
  .clk (clk),
  .en  (en),
  .se  (se)
);
