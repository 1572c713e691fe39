`timescale 1ps/1ps

module fcib_port_monitor (
  input logic         clk_f,
  input logic         clk_ring,
  input logic         fc_clk,
  input logic         fc_ready,
  input logic         ib_valid,
  input logic         ib_sop,
  input logic         ib_eop,
  input logic [4:0]   ib_bytes,
  input logic [255:0] ib_data,
  input logic         ib_up,
  input logic         dsc_clk,
  input logic         dsc_in_ready,
  input logic         dsc_out_valid,
  input logic [127:0] dsc_out_data,
  input logic         ring_out_valid,
  input logic [31:0]  ring_out_data,
  input logic [15:0]  scan_out
);

  localparam int PORTS = 15;

  string names [PORTS] = '{"fc_clk", "fc_ready", "ib_valid", "ib_sop", "ib_eop", "ib_bytes", "ib_data",
                           "ib_up", "dsc_clk", "dsc_in_ready", "dsc_out_valid", "dsc_out_data",
                           "ring_out_valid", "ring_out_data", "scan_out"};
  logic [255:0] now [PORTS];
  logic [255:0] last [PORTS];
  logic started;
  int fd;

  initial begin
    string path;
    fd = 0;
    started = 1'b0;
    if ($value$plusargs("port_record=%s", path)) begin
      fd = $fopen(path, "w");
      if (fd == 0) $fatal(1, "port monitor: cannot write %s", path);
      $fwrite(fd, "ports");
      for (int port = 0; port < PORTS; port++) $fwrite(fd, " %s", names[port]);
      $fwrite(fd, "\n");
    end
  end

  task automatic sample();
    now[0] = 256'(fc_clk);
    now[1] = 256'(fc_ready);
    now[2] = 256'(ib_valid);
    now[3] = 256'(ib_sop);
    now[4] = 256'(ib_eop);
    now[5] = 256'(ib_bytes);
    now[6] = 256'(ib_data);
    now[7] = 256'(ib_up);
    now[8] = 256'(dsc_clk);
    now[9] = 256'(dsc_in_ready);
    now[10] = 256'(dsc_out_valid);
    now[11] = 256'(dsc_out_data);
    now[12] = 256'(ring_out_valid);
    now[13] = 256'(ring_out_data);
    now[14] = 256'(scan_out);
    for (int port = 0; port < PORTS; port++) begin
      if (!started || now[port] !== last[port]) begin
        $fwrite(fd, "%0d %s %0h\n", $time, names[port], now[port]);
        last[port] = now[port];
      end
    end
    started = 1'b1;
  endtask

  // Outputs are sampled 1 ps after each clock edge, when the gated and divided
  // clocks have settled. Every output comes from a register, so no change is
  // missed.
  always @(posedge clk_f or negedge clk_f) begin
    if (fd != 0) begin
      #1;
      sample();
    end
  end

  always @(posedge clk_ring or negedge clk_ring) begin
    if (fd != 0) begin
      #1;
      sample();
    end
  end

  final begin
    if (fd != 0) begin
      $fwrite(fd, "end %0d\n", $time);
      $fclose(fd);
    end
  end

endmodule

bind fcib_tx fcib_port_monitor u_port_monitor (
  .clk_f          (clk_f),
  .clk_ring       (clk_ring),
  .fc_clk         (fc_clk),
  .fc_ready       (fc_ready),
  .ib_valid       (ib_valid),
  .ib_sop         (ib_sop),
  .ib_eop         (ib_eop),
  .ib_bytes       (ib_bytes),
  .ib_data        (ib_data),
  .ib_up          (ib_up),
  .dsc_clk        (dsc_clk),
  .dsc_in_ready   (dsc_in_ready),
  .dsc_out_valid  (dsc_out_valid),
  .dsc_out_data   (dsc_out_data),
  .ring_out_valid (ring_out_valid),
  .ring_out_data  (ring_out_data),
  .scan_out       (scan_out)
);
