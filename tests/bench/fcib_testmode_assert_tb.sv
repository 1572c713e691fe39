`timescale 1ns/1ps

module fcib_testmode_assert_tb;

  localparam real SHIFT_NS = 10.0;
  localparam int RESET_CYCLES = 40;
  localparam int FIRST_SHIFT = 200;
  localparam int ROUNDS = 12;
  localparam real WATCHDOG_NS = 60000.0;

  // clocks and resets
  int seed;
  logic clk_f;
  logic clk_ring;
  logic rst_n;
  logic rst_ring_n;

  // ports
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

  fcib_tx dut (
    .clk_f(clk_f),
    .clk_ring(clk_ring),
    .rst_n(rst_n),
    .rst_ring_n(rst_ring_n),
    .fc_clk(fc_clk),
    .fc_valid(fc_valid),
    .fc_ready(fc_ready),
    .fc_data(fc_data),
    .fc_sof(fc_sof),
    .fc_eof(fc_eof),
    .fc_bytes(fc_bytes),
    .fc_port(fc_port),
    .fc_err(fc_err),
    .ib_valid(ib_valid),
    .ib_sop(ib_sop),
    .ib_eop(ib_eop),
    .ib_bytes(ib_bytes),
    .ib_data(ib_data),
    .ib_crd_inc(ib_crd_inc),
    .ib_up(ib_up),
    .dsc_clk(dsc_clk),
    .dsc_in_valid(dsc_in_valid),
    .dsc_in_ready(dsc_in_ready),
    .dsc_in_data(dsc_in_data),
    .dsc_out_valid(dsc_out_valid),
    .dsc_out_ready(dsc_out_ready),
    .dsc_out_data(dsc_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors;
  logic finished;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  task automatic finish();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // clk_f is the shift clock, 100 MHz in both grades, so +period_ns is not used
  initial begin
    clk_f = 1'b0;
    forever #(SHIFT_NS / 2.0) clk_f = ~clk_f;
  end

  // test mode takes the ring clock from clk_f, so the pin is held low with
  // seed 1 and runs free and asynchronous with other seeds
  initial begin
    clk_ring = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (seed != 1) begin
      #(real'((seed * 3701) % 10000) / 1000.0);
      forever #5.0 clk_ring = ~clk_ring;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    finish();
  end

  // the forwarded clocks carry clk_f undivided in test mode
  int clk_f_edges;
  int fc_clk_edges;
  int dsc_clk_edges;

  always @(posedge clk_f) clk_f_edges++;
  always @(posedge fc_clk) fc_clk_edges++;
  always @(posedge dsc_clk) dsc_clk_edges++;

  task automatic check_forwarded(string when);
    int f_start;
    int h_start;
    int q_start;
    f_start = clk_f_edges;
    h_start = fc_clk_edges;
    q_start = dsc_clk_edges;
    repeat (20) @(negedge clk_f);
    if (fc_clk_edges - h_start != clk_f_edges - f_start || dsc_clk_edges - q_start != clk_f_edges - f_start) begin
      fail($sformatf("%s: fc_clk %0d and dsc_clk %0d rising edges in %0d of clk_f", when, fc_clk_edges - h_start,
                     dsc_clk_edges - q_start, clk_f_edges - f_start));
    end
  endtask

  // shift with arbitrary chain data, then capture with scan_en low
  int shift_cycles;
  int capture_cycles;

  task automatic shift(int cycles);
    @(negedge clk_f);
    scan_en = 1'b1;
    repeat (cycles) begin
      scan_in = 16'($urandom);
      @(negedge clk_f);
      shift_cycles++;
    end
    scan_en = 1'b0;
  endtask

  task automatic capture(int cycles);
    repeat (cycles) begin
      scan_in = 16'($urandom);
      ib_crd_inc = 4'($urandom);
      dsc_out_ready = 1'($urandom);
      @(negedge clk_f);
      capture_cycles++;
    end
  endtask

  initial begin
    errors = 0;
    finished = 1'b0;
    shift_cycles = 0;
    capture_cycles = 0;
    clk_f_edges = 0;
    fc_clk_edges = 0;
    dsc_clk_edges = 0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    fc_valid = 1'b0;
    fc_data = '0;
    fc_sof = 1'b0;
    fc_eof = 1'b0;
    fc_bytes = '0;
    fc_port = '0;
    fc_err = 1'b0;
    dsc_in_valid = 1'b0;
    dsc_in_data = '0;
    dsc_out_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ib_crd_inc = '0;
    void'($urandom(seed * 7919 + 5));

    // test mode from power-up, both resets held for 40 shift cycles
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_f);
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    check_forwarded("after the reset");

    // first load, then the capture cycles and further loads
    shift(FIRST_SHIFT);
    capture($urandom_range(40, 20));
    for (int round = 0; round < ROUNDS; round++) begin
      shift($urandom_range(120, 16));
      capture($urandom_range(3, 1));
    end
    shift(FIRST_SHIFT);
    capture(40);
    check_forwarded("after the last capture");

    $display("test mode: %0d shift and %0d capture cycles after the reset", shift_cycles, capture_cycles);
    finish();
  end

endmodule
