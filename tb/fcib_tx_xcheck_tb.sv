`timescale 1ns/1ps

module fcib_tx_xcheck_tb;

  localparam real CLK_F_NS = 0.941176;
  localparam real CLK_RING_NS = 10.0;

  // minimum reset lengths of the interface, in cycles of their clocks
  localparam int CORE_RESET_MIN = 32;
  localparam int RING_RESET_MIN = 4;

  logic clk_f;
  logic clk_ring;
  logic rst_n;
  logic rst_ring_n;
  logic fc_clk;
  logic fc_valid;
  logic fc_ready;
  logic [511:0] fc_data;
  logic fc_sof;
  logic fc_eof;
  logic [5:0] fc_bytes;
  logic [2:0] fc_port;
  logic fc_err;
  logic ib_valid;
  logic ib_sop;
  logic ib_eop;
  logic [4:0] ib_bytes;
  logic [255:0] ib_data;
  logic [3:0] ib_crd_inc;
  logic ib_up;
  logic dsc_clk;
  logic dsc_in_valid;
  logic dsc_in_ready;
  logic [127:0] dsc_in_data;
  logic dsc_out_valid;
  logic dsc_out_ready;
  logic [127:0] dsc_out_data;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  int reset_margin;
  int settle_cycles;
  int check_cycles;
  int unknown_cycles;
  int first_unknown;
  logic [9:0] seen_unknown;

  fcib_tx dut (
    .clk_f          (clk_f),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    .fc_clk         (fc_clk),
    .fc_valid       (fc_valid),
    .fc_ready       (fc_ready),
    .fc_data        (fc_data),
    .fc_sof         (fc_sof),
    .fc_eof         (fc_eof),
    .fc_bytes       (fc_bytes),
    .fc_port        (fc_port),
    .fc_err         (fc_err),
    .ib_valid       (ib_valid),
    .ib_sop         (ib_sop),
    .ib_eop         (ib_eop),
    .ib_bytes       (ib_bytes),
    .ib_data        (ib_data),
    .ib_crd_inc     (ib_crd_inc),
    .ib_up          (ib_up),
    .dsc_clk        (dsc_clk),
    .dsc_in_valid   (dsc_in_valid),
    .dsc_in_ready   (dsc_in_ready),
    .dsc_in_data    (dsc_in_data),
    .dsc_out_valid  (dsc_out_valid),
    .dsc_out_ready  (dsc_out_ready),
    .dsc_out_data   (dsc_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // unknown control outputs, in the order of the names below
  // scan_out is left out: in the routed netlist it shows the last flop of
  // each chain, which holds data and has no reset.
  logic [9:0] unknown;
  assign unknown = {$isunknown(fc_ready), $isunknown(fc_clk), $isunknown(ib_valid),
                    $isunknown(ib_sop), $isunknown(ib_eop), $isunknown(ib_up),
                    $isunknown(dsc_in_ready), $isunknown(dsc_out_valid), $isunknown(dsc_clk),
                    $isunknown(ring_out_valid)};

  function automatic string control_name(int index);
    case (index)
      9: return "fc_ready";
      8: return "fc_clk";
      7: return "ib_valid";
      6: return "ib_sop";
      5: return "ib_eop";
      4: return "ib_up";
      3: return "dsc_in_ready";
      2: return "dsc_out_valid";
      1: return "dsc_clk";
      default: return "ring_out_valid";
    endcase
  endfunction

  initial begin
    clk_f = 1'b0;
    forever #(CLK_F_NS / 2.0) clk_f = ~clk_f;
  end

  // the ring clock starts out of phase with clk_f, as it is asynchronous
  initial begin
    clk_ring = 1'b0;
    #(CLK_RING_NS / 3.0);
    forever #(CLK_RING_NS / 2.0) clk_ring = ~clk_ring;
  end

  initial begin
    if (!$value$plusargs("reset_margin=%d", reset_margin)) begin
      reset_margin = 4;
    end
    if (!$value$plusargs("check_cycles=%d", check_cycles)) begin
      check_cycles = 400;
    end

    // idle inputs
    fc_valid = 1'b0;
    fc_data = '0;
    fc_sof = 1'b0;
    fc_eof = 1'b0;
    fc_bytes = '0;
    fc_port = '0;
    fc_err = 1'b0;
    ib_crd_inc = '0;
    dsc_in_valid = 1'b0;
    dsc_in_data = '0;
    dsc_out_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // both resets from time 0, each for its minimum and the margin
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_MIN + reset_margin) @(posedge clk_f);
        #(CLK_F_NS / 4.0);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_MIN + reset_margin) @(posedge clk_ring);
        #(CLK_RING_NS / 4.0);
        rst_ring_n = 1'b1;
      end
    join
    $display("XCHECK resets released at %0t", $time);

    // the core sequence takes up to 22 clk_f cycles and the ring synchroniser
    // two clk_ring cycles, so wait for both with room to spare
    settle_cycles = 0;
    while (settle_cycles < 40 || $realtime < 4.0 * CLK_RING_NS + 60.0) begin
      @(posedge clk_f);
      settle_cycles++;
    end
    $display("XCHECK checks start at %0t", $time);

    // every control output known on every clk_f edge
    unknown_cycles = 0;
    first_unknown = -1;
    seen_unknown = '0;
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge clk_f);
      for (int index = 0; index < 10; index++) begin
        if (unknown[index] && !seen_unknown[index]) begin
          $display("XCHECK %s is unknown at %0t", control_name(index), $time);
          seen_unknown[index] = 1'b1;
        end
      end
      if (unknown != '0) begin
        unknown_cycles++;
        if (first_unknown < 0) begin
          first_unknown = cycle;
        end
      end
    end

    $display("XCHECK ib_up %b fc_ready %b dsc_in_ready %b after %0d checked cycles",
             ib_up, fc_ready, dsc_in_ready, check_cycles);
    if (unknown_cycles != 0) begin
      $error("XCHECK FAIL: control outputs unknown in %0d of %0d cycles, first in cycle %0d",
             unknown_cycles, check_cycles, first_unknown);
    end else begin
      $display("XCHECK PASS: %0d control outputs known in all %0d cycles", 10, check_cycles);
    end
    $finish;
  end

endmodule
