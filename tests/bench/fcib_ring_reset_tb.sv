`timescale 1ns/1ps

module fcib_ring_reset_tb;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_SLID = 8'h02;
  localparam logic [7:0] ADDRESS_PKEY = 8'h03;

  localparam logic [31:0] BLOCK_ID = 32'hFC1B_0001;
  localparam logic [31:0] RESET_CONTROL = 32'h0000_0000;
  localparam logic [31:0] RESET_SLID = 32'h0000_0000;
  localparam logic [31:0] RESET_PKEY = 32'h0000_FFFF;

  localparam int RESETS = 24;
  localparam int CYCLES_MAX = 4096;
  localparam int REQUESTS_MAX = 2048;
  localparam real RING_NS = 10.0;
  localparam real WATCHDOG_NS = 60000.0;

  // clocks and resets
  real period_ns;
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
    if (errors <= 30) $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  task automatic finish();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    clk_f = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941176;
    forever #(period_ns / 2.0) clk_f = ~clk_f;
  end

  initial begin
    clk_ring = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    #(real'((seed * 3701) % 10000) / 1000.0);
    forever #(RING_NS / 2.0) clk_ring = ~clk_ring;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    finish();
  end

  // words at ring_in by clk_ring cycle, and what ring_out gave for each one
  // cycle later; a cycle starts at the falling edge where the bench drives
  localparam int IDLE = 0;
  localparam int COMMAND = 1;
  localparam int DATA = 2;

  int cycle;
  int role [CYCLES_MAX];
  int request_of [CYCLES_MAX];
  logic reset_low [CYCLES_MAX];
  logic low_seen;

  always @(negedge rst_ring_n) low_seen = 1'b1;

  // requests
  logic [31:0] request_command [REQUESTS_MAX];
  logic [31:0] request_data [REQUESTS_MAX];
  int request_cycle [REQUESTS_MAX];
  logic request_own [REQUESTS_MAX];
  logic command_valid [REQUESTS_MAX];
  logic [31:0] command_out [REQUESTS_MAX];
  int requests;

  // registers as the requests that this node served leave them
  logic [31:0] model_control;
  logic [31:0] model_slid;
  logic [31:0] model_pkey;

  int passed_whole;
  int dropped;
  int split;
  int served;
  int own_dropped;
  int split_resets;

  function automatic logic [31:0] model_value(logic [7:0] address);
    case (address)
      ADDRESS_ID: return BLOCK_ID;
      ADDRESS_CONTROL: return model_control;
      ADDRESS_SLID: return model_slid;
      ADDRESS_PKEY: return model_pkey;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic near_reset(int at);
    for (int index = at - 2; index <= at + 1; index++) begin
      if (index >= 0 && index < CYCLES_MAX && reset_low[index]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // a request leaves whole or not at all, passed with its hop count one
  // lower or served by this node
  task automatic judge(int number, logic data_valid, logic [31:0] data_out);
    logic [31:0] command;
    logic [31:0] data;
    logic [31:0] want_command;
    logic [31:0] want_data;
    int at;

    command = request_command[number];
    data = request_data[number];
    at = request_cycle[number];
    if (command_valid[number] !== data_valid) begin
      split++;
      fail($sformatf("request %0d (%08x %08x at cycle %0d) split at ring_out: command word valid %0d %08x, data word valid %0d %08x",
                     number, command, data, at, command_valid[number], command_out[number], data_valid, data_out));
      return;
    end
    if (!data_valid) begin
      dropped++;
      if (request_own[number]) own_dropped++;
      if (!near_reset(at)) fail($sformatf("request %0d (%08x %08x at cycle %0d) dropped outside a ring reset",
                                          number, command, data, at));
      return;
    end

    passed_whole++;
    want_command = command;
    want_data = data;
    if (!command[30] && command[29:24] == 6'd0) begin
      served++;
      want_command[30] = 1'b1;
      if (!command[31]) want_data = model_value(command[7:0]);
    end else if (!command[30]) begin
      want_command[29:24] = command[29:24] - 6'd1;
    end
    if (command_out[number] !== want_command || data_out !== want_data) begin
      fail($sformatf("request %0d (%08x %08x at cycle %0d) leaves as %08x %08x, expected %08x %08x",
                     number, command, data, at, command_out[number], data_out, want_command, want_data));
    end

    // a served write takes effect
    if (!command[30] && command[29:24] == 6'd0 && command[31]) begin
      case (command[7:0])
        ADDRESS_CONTROL: model_control = {31'd0, data[0]};
        ADDRESS_SLID: model_slid = {16'd0, data[15:0]};
        ADDRESS_PKEY: model_pkey = {16'd0, data[15:0]};
        default: ;
      endcase
    end
  endtask

  // one clk_ring cycle: ring_out shows the word of the cycle before, then
  // the next word goes to ring_in
  task automatic step(int kind, logic [31:0] word, int number);
    @(negedge clk_ring);
    if (cycle > 0) reset_low[cycle - 1] = low_seen || !rst_ring_n;
    reset_low[cycle] = !rst_ring_n;
    low_seen = !rst_ring_n;

    if (cycle > 0) begin
      case (role[cycle - 1])
        IDLE: begin
          if (ring_out_valid) fail($sformatf("cycle %0d: idle word at ring_in leaves valid at ring_out as %08x",
                                             cycle - 1, ring_out_data));
        end
        COMMAND: begin
          command_valid[request_of[cycle - 1]] = ring_out_valid;
          command_out[request_of[cycle - 1]] = ring_out_data;
        end
        default: judge(request_of[cycle - 1], ring_out_valid, ring_out_data);
      endcase
    end
    role[cycle] = kind;
    request_of[cycle] = number;
    ring_in_valid = (kind != IDLE);
    ring_in_data = (kind == IDLE) ? $urandom : word;
    cycle++;
    if (cycle >= CYCLES_MAX) begin
      fail("out of cycle records");
      finish();
    end
  endtask

  task automatic request(logic [31:0] command, logic [31:0] data, logic own);
    int number;
    number = requests;
    requests++;
    request_command[number] = command;
    request_data[number] = data;
    request_cycle[number] = cycle;
    request_own[number] = own;
    command_valid[number] = 1'b0;
    step(COMMAND, command, number);
    step(DATA, data, number);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step(IDLE, '0, 0);
  endtask

  // another node's request, hop 1 or more, or already done; its data word
  // mostly looks like a write or read for this node, so that a data word
  // served as a command shows
  task automatic other_request();
    logic [31:0] command;
    logic [31:0] data;
    command = $urandom;
    command[30] = ($urandom_range(7) == 0);
    if (!command[30]) command[29:24] = 6'($urandom_range(63, 1));
    data = $urandom;
    if ($urandom_range(3) != 0) begin
      data[30] = 1'b0;
      data[29:24] = 6'd0;
      data[7:0] = 8'($urandom_range(3));
    end
    request(command, data, 1'b0);
  endtask

  task automatic own_request(logic write, logic [7:0] address, logic [31:0] data);
    request({write, 1'b0, 6'd0, 16'($urandom), address}, data, 1'b1);
  endtask

  // reads of this node's registers well after a ring reset
  task automatic check_registers(int number);
    int first;
    first = requests;
    idle(2);
    own_request(1'b0, ADDRESS_SLID, $urandom);
    own_request(1'b0, ADDRESS_PKEY, $urandom);
    own_request(1'b0, ADDRESS_CONTROL, $urandom);
    own_request(1'b0, ADDRESS_ID, $urandom);
    idle(2);
    for (int index = first; index < requests; index++) begin
      if (!command_valid[index]) fail($sformatf("reset %0d: read of %02x after the release not served", number,
                                                request_command[index][7:0]));
    end
  endtask

  // rst_ring_n low for a whole number of clk_ring cycles from a point inside
  // the cycle after the current one
  logic pulse_done;

  task automatic ring_reset_pulse(real offset_ns, int cycles);
    pulse_done = 1'b0;
    fork
      begin
        #(offset_ns);
        rst_ring_n = 1'b0;
        model_control = RESET_CONTROL;
        model_slid = RESET_SLID;
        model_pkey = RESET_PKEY;
        #(RING_NS * real'(cycles));
        rst_ring_n = 1'b1;
        pulse_done = 1'b1;
      end
    join_none
  endtask

  initial begin
    int length;
    int phase;
    int lead;

    errors = 0;
    finished = 1'b0;
    cycle = 0;
    requests = 0;
    low_seen = 1'b0;
    passed_whole = 0;
    dropped = 0;
    split = 0;
    served = 0;
    own_dropped = 0;
    split_resets = 0;
    model_control = RESET_CONTROL;
    model_slid = RESET_SLID;
    model_pkey = RESET_PKEY;
    test_mode = 1'b0;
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
    void'($urandom(seed * 7919 + 31));

    // bring up
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    #(60.0 * period_ns);
    rst_n = 1'b1;
    #(50.0);
    rst_ring_n = 1'b1;
    idle(6);
    own_request(1'b1, ADDRESS_SLID, 32'h0000_1357);
    own_request(1'b1, ADDRESS_PKEY, 32'h0000_8001);
    own_request(1'b1, ADDRESS_CONTROL, 32'h0000_0001);
    check_registers(0);

    // each reset: assertion in the last word's cycle or the next, 4 to 7
    // cycles low, so that both edges fall on either word; requests for this
    // node start from one cycle before the release cycle to two after it
    for (int number = 1; number <= RESETS && !finished; number++) begin
      int splits_before;
      int release_cycle;

      phase = number % 2;
      lead = number % 3 - 1;
      length = 4 + (number / 6) % 4;
      splits_before = split;

      repeat ($urandom_range(8, 3)) other_request();
      release_cycle = cycle - 1 + phase + length;
      ring_reset_pulse(RING_NS * (real'(phase) + 0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0), length);
      while (cycle < release_cycle + lead) other_request();

      own_request(1'b0, ADDRESS_ID, $urandom);
      own_request(1'b0, ADDRESS_SLID, $urandom);
      own_request(1'b1, ADDRESS_SLID, $urandom);
      own_request(1'b0, ADDRESS_SLID, $urandom);
      repeat (6) other_request();
      if (!reset_low[release_cycle] || reset_low[release_cycle + 1]) begin
        fail($sformatf("reset %0d: rst_ring_n not released in cycle %0d", number, release_cycle));
      end
      check_registers(number);

      // writes before the next reset, which the reset must undo
      own_request(1'b1, ADDRESS_SLID, {16'd0, 16'($urandom) | 16'h0001});
      own_request(1'b1, ADDRESS_PKEY, {16'd0, 16'($urandom) & 16'hFFFE});
      own_request(1'b1, ADDRESS_CONTROL, 32'h0000_0001);
      if (split > splits_before) split_resets++;
    end
    idle(2);

    $display("ring resets %0d, %0d of them with a split request; requests %0d: passed whole %0d (%0d served here), dropped %0d (%0d for this node), split %0d",
             RESETS, split_resets, requests, passed_whole, served, dropped, own_dropped, split);
    finish();
  end

endmodule
