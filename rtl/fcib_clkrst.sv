module fcib_clkrst (
  input  logic       clk_f,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       clk_h,
  output logic       clk_q,
  output logic       clk_h_fwd_out,
  output logic       clk_q_fwd_out,
  output logic       rst_f,
  output logic       rst_h,
  output logic       rst_q,
  output logic [1:0] q_phase,
  output logic       h_phase,
  output logic       hq_phase
);

  localparam int HOLD_CYCLES = 19;
  localparam int LINE_CYCLES = HOLD_CYCLES + 4;
  localparam int WAKE_CYCLES = 16;

  logic                   request_sync;
  logic                   request;
  logic                   resetting;
  logic                   reset_next;
  logic                   stopped;
  logic                   waking;
  logic                   release_now;
  logic [LINE_CYCLES-1:0] hold_line;
  logic [WAKE_CYCLES-1:0] wake_line;
  logic                   h_n;
  logic                   q_n;
  logic                   domain_edge;
  logic                   stop_edge;
  logic                   hq_next;

  // reset request
  fcib_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_rst_sync (
    .clk (clk_f),
    .rst (1'b0),
    .d   (~rst_n),
    .q   (request_sync)
  );

  assign request = test_mode ? ~rst_n : request_sync;

  // sequencer
  // The divider stops at a clk_q edge, where both divided clocks are low and
  // would rise, so that no clock pulse is cut short: stopped is set one
  // cycle before. The four cycles more of
  // the hold line stop it regardless, which only an unknown phase at power-up
  // can need.
  assign stop_edge = (q_phase == 2'd2) & hold_line[HOLD_CYCLES-1] | hold_line[LINE_CYCLES-1];

  // The counts are shift lines that fill with ones rather than binary
  // counters, because the sequencer has no reset of its own and must come
  // out of an unknown state while the request is held.
  assign release_now = waking & wake_line[WAKE_CYCLES-1];
  assign reset_next = request | (resetting & ~release_now);

  always_ff @(posedge clk_f) begin
    resetting <= reset_next;
  end

  always_ff @(posedge clk_f) begin
    if (resetting & ~waking) begin
      hold_line <= {hold_line[LINE_CYCLES-2:0], 1'b1};
    end else begin
      hold_line <= '0;
    end
  end

  always_ff @(posedge clk_f) begin
    stopped <= ~waking & hold_line[HOLD_CYCLES-1] & (request | ~stopped) & (stopped | stop_edge);
  end

  always_ff @(posedge clk_f) begin
    waking <= resetting & ~request & (stopped | waking) & ~release_now;
  end

  always_ff @(posedge clk_f) begin
    if (waking & ~stopped) begin
      wake_line <= {wake_line[WAKE_CYCLES-2:0], 1'b1};
    end else begin
      wake_line <= '0;
    end
  end

  // domain resets
  // The resets change only at the clk_f edge one cycle before a clk_q edge,
  // which is no clk_h or clk_q edge, so all three domains enter and leave
  // reset on the same clk_q edge. A divided-clock register that sampled
  // them as they change would take the new value in simulation and the old
  // one in the cells. While the divider is stopped they may change at any
  // edge. The hold line counts 19 cycles so that the divided clocks run 16
  // clk_f cycles after the resets have asserted.
  // in shift the resets stay off, so the reset trees do not follow rst_n
  assign domain_edge = (q_phase == 2'd2);

  always_ff @(posedge clk_f) begin
    if (test_mode) begin
      rst_f <= ~rst_n & ~scan_en;
      rst_h <= ~rst_n & ~scan_en;
      rst_q <= ~rst_n & ~scan_en;
    end else if (domain_edge | stopped) begin
      rst_f <= resetting;
      rst_h <= resetting;
      rst_q <= resetting;
    end
  end

  // divider
  // The flops hold the complements of clk_h and clk_q, so that the inverted
  // output of each flop drives its bypass muxes with no gate between.
  always_ff @(posedge clk_f) begin
    if (stopped) begin
      h_n <= 1'b1;
      q_n <= 1'b1;
    end else begin
      h_n <= ~h_n;
      q_n <= q_n ^ h_n;
    end
  end

  // clk_f cycle count within clk_h and clk_q, from flops of their own
  always_ff @(posedge clk_f) begin
    if (stopped) begin
      q_phase <= 2'd3;
      h_phase <= 1'b1;
    end else begin
      q_phase <= q_phase + 2'd1;
      h_phase <= ~h_phase;
    end
  end

  // clk_h cycle that ends at a clk_q rising edge
  // hq_next changes only between clk_h edges, for the same reason as the
  // domain resets
  always_ff @(posedge clk_f) begin
    if (stopped) begin
      hq_next <= 1'b0;
    end else if (h_phase == 1'b0) begin
      hq_next <= (q_phase == 2'd0);
    end
  end

  always_ff @(posedge clk_h) begin
    hq_phase <= hq_next;
  end

  // test bypass
  fcib_ckmux u_clk_h_mux (
    .a   (~h_n),
    .b   (clk_f),
    .sel (test_mode),
    .y   (clk_h)
  );

  fcib_ckmux u_clk_q_mux (
    .a   (~q_n),
    .b   (clk_f),
    .sel (test_mode),
    .y   (clk_q)
  );

  // forwarded clocks get taps of their own, so that the tree builder can
  // move them to the depth of the port registers
  fcib_ckmux u_clk_h_fwd_mux (
    .a   (~h_n),
    .b   (clk_f),
    .sel (test_mode),
    .y   (clk_h_fwd_out)
  );

  fcib_ckmux u_clk_q_fwd_mux (
    .a   (~q_n),
    .b   (clk_f),
    .sel (test_mode),
    .y   (clk_q_fwd_out)
  );

endmodule
