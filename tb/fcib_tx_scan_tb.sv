`timescale 1ns/1ps

module fcib_tx_scan_tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_NS = 10.0;

  // bits compared behind the longest chain
  localparam int TAIL_BITS = 128;

  logic clk_f;
  logic clk_ring;
  logic rst_n;
  logic rst_ring_n;
  logic fc_clk;
  logic fc_ready;
  logic ib_valid;
  logic ib_sop;
  logic ib_eop;
  logic [4:0] ib_bytes;
  logic [255:0] ib_data;
  logic ib_up;
  logic dsc_clk;
  logic dsc_in_ready;
  logic dsc_out_valid;
  logic [127:0] dsc_out_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  fcib_tx dut (
    .clk_f          (clk_f),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    .fc_clk         (fc_clk),
    .fc_valid       (1'b0),
    .fc_ready       (fc_ready),
    .fc_data        (512'd0),
    .fc_sof         (1'b0),
    .fc_eof         (1'b0),
    .fc_bytes       (6'd0),
    .fc_port        (3'd0),
    .fc_err         (1'b0),
    .ib_valid       (ib_valid),
    .ib_sop         (ib_sop),
    .ib_eop         (ib_eop),
    .ib_bytes       (ib_bytes),
    .ib_data        (ib_data),
    .ib_crd_inc     (4'd0),
    .ib_up          (ib_up),
    .dsc_clk        (dsc_clk),
    .dsc_in_valid   (1'b0),
    .dsc_in_ready   (dsc_in_ready),
    .dsc_in_data    (128'd0),
    .dsc_out_valid  (dsc_out_valid),
    .dsc_out_ready  (1'b0),
    .dsc_out_data   (dsc_out_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // {invert, length} of each chain, traced from the netlist
  logic [31:0] chain_info [CHAINS];
  int length [CHAINS];
  bit invert [CHAINS];

  // bits shifted in, and the state of each chain's pattern generator
  bit sent [CHAINS][$];
  logic [31:0] pattern [CHAINS];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];

  string chains_file;
  int longest;
  int cycles;
  int failures;
  logic expected;

  initial begin
    clk_f = 1'b0;
    forever #(SHIFT_NS / 2.0) clk_f = ~clk_f;
  end

  initial begin
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "SCAN no +chains=FILE given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_info[chain] = 'x;
    end
    $readmemh(chains_file, chain_info);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_info[chain]) || chain_info[chain][30:0] == 0) begin
        $fatal(1, "SCAN %s has no length for chain %0d", chains_file, chain);
      end
      length[chain] = chain_info[chain][30:0];
      invert[chain] = chain_info[chain][31];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      pattern[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
      first_known[chain] = -1;
      mismatches[chain] = 0;
      compared[chain] = 0;
    end

    // shift mode, with the functional resets released
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    clk_ring = 1'b0;
    scan_in = 'x;

    // each chain gets a pattern of its own; scan_out is sampled in the
    // middle of the cycle, before the next bit goes in
    cycles = longest + TAIL_BITS;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_f);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("SCAN chain %0d: cycle %0d gives %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        sent[chain].push_back(pattern[chain][0]);
        scan_in[chain] = pattern[chain][0];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: length %0d, first known bit after %0d shifts, %0d of %0d bits wrong, %s",
               chain, length[chain], first_known[chain], mismatches[chain], compared[chain],
               invert[chain] ? "inverted" : "same polarity");
      if (mismatches[chain] != 0 || first_known[chain] != length[chain]) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("SCAN FAIL: %0d of %0d chains do not shift as traced", failures, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains shift %0d cycles at %0.0f MHz", CHAINS, cycles, 1000.0 / SHIFT_NS);
    end
    $finish;
  end

endmodule
