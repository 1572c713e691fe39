`timescale 1ns/1ps

module fcib_tx_tb;

  localparam int MAX_SCRIPT = 1024;

  // script operations, written by tests/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_FRAMES = 8'h01;
  localparam logic [7:0] OP_DESCS = 8'h02;
  localparam logic [7:0] OP_WAIT_FC = 8'h03;
  localparam logic [7:0] OP_WAIT_DSC = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_DRAIN = 8'h06;
  localparam logic [7:0] OP_CUT = 8'h07;
  localparam logic [7:0] OP_CREDITS = 8'h08;
  localparam logic [7:0] OP_DOUT_READY = 8'h09;
  localparam logic [7:0] OP_RING_WRITE = 8'h0A;
  localparam logic [7:0] OP_RING_READ = 8'h0B;
  localparam logic [7:0] OP_RING_POLL = 8'h0C;
  localparam logic [7:0] OP_RESET = 8'h0D;
  localparam logic [7:0] OP_COUNT = 8'h0E;
  localparam logic [7:0] OP_FC_READY = 8'h0F;
  localparam logic [7:0] OP_WORKLOAD = 8'h10;
  localparam logic [7:0] OP_HEADER = 8'h11;
  localparam logic [7:0] OP_AUTO_READ_DONE = 8'h12;
  localparam logic [7:0] OP_RING_COUNTER = 8'h13;
  localparam logic [7:0] OP_WAIT_DOUT = 8'h14;
  localparam logic [7:0] OP_FOREIGN = 8'h15;
  localparam logic [7:0] OP_RELEASE = 8'h16;
  localparam logic [7:0] OP_RING_PROBE = 8'h17;
  localparam logic [7:0] OP_ORDER = 8'h18;
  localparam logic [7:0] OP_FC_TAKEN = 8'h19;
  localparam logic [7:0] OP_POWER_ON = 8'h1A;
  localparam logic [7:0] OP_PULSE = 8'h1B;
  localparam logic [7:0] OP_FIRST = 8'h1C;
  localparam logic [7:0] OP_RING_AFTER_UP = 8'h1D;
  localparam logic [7:0] OP_RING_FIRST = 8'h1E;
  localparam logic [7:0] OP_RING_SEND = 8'h1F;

  // the shortest rst_n pulse that runs the whole sequence from a known state, and
  // the minimum rst_ring_n
  localparam real SHORT_RESET_NS = 4.3;
  localparam real RING_RESET_NS = 40.0;
  localparam real WATCHDOG_NS = 100000.0;

  // clocks and resets
  real period_ns;
  real ring_offset_ns;
  int seed;
  string test;
  logic clk_f;
  logic clk_ring;
  logic ring_clock;
  logic rst_n;
  logic rst_ring_n;
  int cycle;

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

  // bench controls
  logic armed;
  logic core_reset;
  logic lost_credits;
  int fc_limit;
  int fc_flush;
  int fc_flush_to;
  int fc_sent;
  int fc_frames_in;
  int dsc_limit;
  int dsc_flush;
  int dsc_flush_to;
  int dsc_sent;
  int count_clear;
  int rx_flush;
  logic [127:0] auto_read_done;
  int credit_mode;
  int credit_param;
  int credit_seq;
  int ready_mode;
  int ready_percent;
  int packet_cut_upto;
  int dout_cut_upto;
  int cut_seq;
  int count_stream;
  int count_value;
  int header_count;
  logic [31:0] header_pairs [0:2];
  int workload_warm;
  int workload_frames;
  int workload_seq;
  int dout_query;
  logic dout_query_matched;
  int request_seq;
  logic request_write;
  logic [7:0] request_address;
  logic [31:0] request_data;
  logic request_check;
  logic [31:0] request_expect;
  logic [31:0] request_mask;
  logic foreign;
  int probe_seq;
  int order_first;
  int order_count;
  int order_seq;
  int first_seq;
  logic first_write;
  logic [7:0] first_address;
  logic [31:0] first_data;
  int first_edge;

  // bench results
  int packets_matched;
  int packets_out;
  int dout_matched;
  int errors_seen;
  int drops_seen;
  int read_seen;
  logic [6:0] read_seen_qp [0:255];
  int worst_latency;
  int latency_samples;
  real workload_cycles;
  logic workload_done;
  int response_seq;
  logic [31:0] response_data;
  int probe_done;
  int first_done;
  int fc_errors;
  int link_errors;
  int ib_errors;
  int dsc_errors;
  int ring_errors;
  int errors;

  fcib_tb_fc_mac u_fc_mac (
    .fc_clk(fc_clk),
    .fc_ready(fc_ready),
    .fc_valid(fc_valid),
    .fc_data(fc_data),
    .fc_sof(fc_sof),
    .fc_eof(fc_eof),
    .fc_bytes(fc_bytes),
    .fc_port(fc_port),
    .fc_err(fc_err),
    .core_reset(core_reset),
    .limit(fc_limit),
    .flush_seq(fc_flush),
    .flush_to(fc_flush_to),
    .clear_seq(count_clear),
    .sent(fc_sent),
    .frames_in(fc_frames_in),
    .errors(fc_errors)
  );

  fcib_tb_cmd_proc u_cmd_proc (
    .dsc_clk(dsc_clk),
    .dsc_in_ready(dsc_in_ready),
    .dsc_in_valid(dsc_in_valid),
    .dsc_in_data(dsc_in_data),
    .limit(dsc_limit),
    .flush_seq(dsc_flush),
    .flush_to(dsc_flush_to),
    .sent(dsc_sent),
    .auto_read_done(auto_read_done),
    .read_seen(read_seen),
    .read_seen_qp(read_seen_qp)
  );

  fcib_tb_link u_link (
    .clk_f(clk_f),
    .cycle(cycle),
    .armed(armed),
    .core_reset(core_reset),
    .lost_credits(lost_credits),
    .ib_valid(ib_valid),
    .ib_sop(ib_sop),
    .ib_eop(ib_eop),
    .ib_up(ib_up),
    .ib_crd_inc(ib_crd_inc),
    .mode(credit_mode),
    .param(credit_param),
    .mode_seq(credit_seq),
    .worst_latency(worst_latency),
    .latency_samples(latency_samples),
    .errors(link_errors)
  );

  fcib_tb_ib_check u_ib_check (
    .clk_f(clk_f),
    .cycle(cycle),
    .armed(armed),
    .ib_valid(ib_valid),
    .ib_sop(ib_sop),
    .ib_eop(ib_eop),
    .ib_bytes(ib_bytes),
    .ib_data(ib_data),
    .ib_up(ib_up),
    .matched_upto(packets_matched),
    .cut_upto(packet_cut_upto),
    .cut_seq(cut_seq),
    .count_stream(count_stream),
    .count_value(count_value),
    .header_count(header_count),
    .header_pairs(header_pairs),
    .clear_seq(count_clear),
    .packets_out(packets_out),
    .read_seen(read_seen),
    .read_seen_qp(read_seen_qp),
    .workload_warm(workload_warm),
    .workload_frames(workload_frames),
    .workload_seq(workload_seq),
    .order_first(order_first),
    .order_count(order_count),
    .order_seq(order_seq),
    .workload_cycles(workload_cycles),
    .workload_done(workload_done),
    .errors(ib_errors)
  );

  fcib_tb_dsc_check u_dsc_check (
    .dsc_clk(dsc_clk),
    .cycle(cycle),
    .armed(armed),
    .core_reset(core_reset),
    .dsc_out_valid(dsc_out_valid),
    .dsc_out_data(dsc_out_data),
    .dsc_out_ready(dsc_out_ready),
    .ready_mode(ready_mode),
    .ready_percent(ready_percent),
    .flush_seq(rx_flush),
    .clear_seq(count_clear),
    .cut_upto(dout_cut_upto),
    .cut_seq(cut_seq),
    .query(dout_query),
    .query_matched(dout_query_matched),
    .matched_upto(dout_matched),
    .errors_seen(errors_seen),
    .drops_seen(drops_seen),
    .errors(dsc_errors)
  );

  fcib_tb_ring u_ring (
    .clk_ring(ring_clock),
    .rst_ring_n(rst_ring_n),
    .armed(armed),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request_seq(request_seq),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_check(request_check),
    .request_expect(request_expect),
    .request_mask(request_mask),
    .response_seq(response_seq),
    .response_data(response_data),
    .foreign(foreign),
    .probe_seq(probe_seq),
    .probe_done(probe_done),
    .first_seq(first_seq),
    .first_write(first_write),
    .first_address(first_address),
    .first_data(first_data),
    .first_edge(first_edge),
    .first_done(first_done),
    .errors(ring_errors)
  );

  logic [127:0] script [0:MAX_SCRIPT-1];
  logic [31:0] sizes [0:5];

  task automatic fail(string message);
    errors++;
    $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endtask

  function automatic int total_errors();
    return errors + fc_errors + link_errors + ib_errors + dsc_errors + ring_errors + reset_errors;
  endfunction

  logic finished;

  task automatic finish();
    if (finished) return;
    finished = 1'b1;
    if (test == "workload") begin
      if (workload_done) $display("FIGURE clkf_cycles_per_frame %0.2f", workload_cycles);
      else fail("workload measurement incomplete");
      if (latency_samples > 0) $display("FIGURE credit_to_beat_cycles %0d", worst_latency);
      else fail("no block waited for a credit");
    end
    if (test == "workload" && workload_done && workload_cycles > 66.0) begin
      fail($sformatf("%0.2f clk_f cycles per frame, more than 66", workload_cycles));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("packets %0d of %0d, descriptors %0d of %0d, errors %0d", packets_matched,
             int'(sizes[3]), dout_matched, int'(sizes[5]), total_errors());
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // clocks
  initial begin
    clk_f = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941176;
    forever #(period_ns / 2.0) clk_f = ~clk_f;
  end

  // clk_ring starts at an offset that the seed picks, since it is asynchronous
  initial begin
    int ring_seed;
    clk_ring = 1'b0;
    if (!$value$plusargs("seed=%d", ring_seed)) ring_seed = 1;
    ring_offset_ns = real'((ring_seed * 3701) % 10000) / 1000.0;
    #(ring_offset_ns);
    forever #5.0 clk_ring = ~clk_ring;
  end

  // in test mode the ring node runs on the clk_f pin
  assign ring_clock = test_mode ? clk_f : clk_ring;

  always @(posedge clk_f) cycle <= cycle + 1;

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    finish();
  end

  // reset sequence at the ports
  int fall_cycle;
  int release_cycle;
  logic released;
  int reset_done;
  int reset_seen;
  int reset_errors;

  // the link sends credits that must be lost up to the last cycle before ib_up rises
  assign lost_credits = core_reset;

  logic first_fc_taken;
  logic first_dsc_taken;

  fcib_tb_reset u_reset (
    .clk_f(clk_f),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .fc_clk(fc_clk),
    .dsc_clk(dsc_clk),
    .fc_valid(fc_valid),
    .fc_ready(fc_ready),
    .dsc_in_valid(dsc_in_valid),
    .dsc_in_ready(dsc_in_ready),
    .dsc_out_valid(dsc_out_valid),
    .ib_valid(ib_valid),
    .ib_up(ib_up),
    .done_seq(reset_done),
    .first_fc_taken(first_fc_taken),
    .first_dsc_taken(first_dsc_taken),
    .errors(reset_errors)
  );

  always @(negedge clk_f) begin
    if (reset_done != reset_seen) begin
      reset_seen = reset_done;
      if (!released) fail("ib_up rose while rst_n is low");
      core_reset = 1'b0;
      armed = 1'b1;
    end
    if (core_reset && released && (cycle - release_cycle == 200)) fail("ib_up did not rise after reset");
  end

  task automatic assert_core_reset();
    rst_n = 1'b0;
    fall_cycle = cycle;
    released = 1'b0;
    core_reset = 1'b1;
    fc_flush_to = fc_limit;
    dsc_flush_to = dsc_limit;
    fc_flush++;
    dsc_flush++;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    release_cycle = cycle;
    released = 1'b1;
  endtask

  // receivers drop what a reset cut once the ports are closed
  always @(negedge clk_f) begin
    if (core_reset && (cycle - fall_cycle == 12)) begin
      rx_flush++;
      count_clear++;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_f);
  endtask

  task automatic ring_send(logic write, logic [7:0] address, logic [31:0] value,
                           logic check, logic [31:0] expect_value, logic [31:0] mask);
    request_write = write;
    request_address = address;
    request_data = value;
    request_check = check;
    request_expect = expect_value;
    request_mask = mask;
    request_seq++;
  endtask

  task automatic ring_access(logic write, logic [7:0] address, logic [31:0] value,
                             logic check, logic [31:0] expect_value, logic [31:0] mask);
    int waited;
    ring_send(write, address, value, check, expect_value, mask);
    waited = 0;
    while (response_seq != request_seq) begin
      @(negedge clk_f);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("ring request to %02x not answered", address));
        return;
      end
    end
  endtask

  // a point in the clk_f cycle at least 5% of a period away from the rising edge
  task automatic off_edge(logic after_edge);
    @(negedge clk_f);
    #(period_ns * ((after_edge ? 0.55 : 0.05) + 0.4 * real'($urandom % 1000) / 1000.0));
  endtask

  task automatic do_reset(int kind, int length_ps, int phase_spec);
    int phase;
    real core_ns;

    // rst_n changes in a chosen clk_f cycle after a dsc_clk edge, clear of the clk_f edges
    // phases 0 to 3 close the handshakes at S8, S7, S6 and S9
    phase = (phase_spec[7:0] == 8'hFF) ? int'($urandom % 4) : int'(phase_spec[7:0]);
    if (kind[0]) begin
      @(posedge dsc_clk);
      wait_cycles(phase);
      off_edge((phase_spec[7:0] == 8'hFF) ? 1'($urandom) : 1'b0);
    end else begin
      #(real'($urandom % 10000) / 1000.0);
    end

    if (kind[0]) assert_core_reset();
    if (kind[1]) rst_ring_n = 1'b0;
    $display("reset %0d at %0.3f ns, %0d clk_f cycles after a dsc_clk edge", kind, $realtime, phase);
    if (length_ps == 0) return;

    core_ns = kind[1] ? SHORT_RESET_NS : real'(length_ps) / 1000.0;
    if (kind[0]) begin
      #(core_ns);
      off_edge(1'b0);
      release_core_reset();
    end
    if (kind[1]) begin
      #(RING_RESET_NS);
      rst_ring_n = 1'b1;
    end
  endtask

  // exact pulses
  // rst_n stays low across exactly core_cycles rising clk_f edges and rst_ring_n for
  // ring_ps. Order 0 starts both together, 1 starts rst_ring_n as rst_n rises, and 2
  // starts rst_n as rst_ring_n rises.
  real last_rise_ns;

  always @(posedge clk_f) last_rise_ns = $realtime;

  task automatic core_pulse(int core_cycles);
    real fraction_ns;
    fraction_ns = $realtime - last_rise_ns;
    assert_core_reset();
    repeat (core_cycles) @(posedge clk_f);
    #(fraction_ns);
    release_core_reset();
  endtask

  task automatic ring_pulse(int ring_ps);
    rst_ring_n = 1'b0;
    #(real'(ring_ps) / 1000.0);
    rst_ring_n = 1'b1;
  endtask

  task automatic pulse(int kind, int phase_spec, int order, int core_cycles, int ring_ps);
    int phase;
    logic late;
    phase = (phase_spec[7:0] == 8'hFF) ? int'($urandom % 4) : int'(phase_spec[7:0]);
    late = phase_spec[8];
    @(posedge dsc_clk);
    repeat (phase) @(posedge clk_f);
    #(period_ns * ((late ? 0.55 : 0.05) + 0.4 * real'($urandom % 1000) / 1000.0));
    $display("pulse %0d order %0d at %0.3f ns, %0s half of clk_f cycle %0d after a dsc_clk edge", kind, order,
             $realtime, late ? "second" : "first", phase);

    if (kind == 3 && order == 2) ring_pulse(ring_ps);
    fork
      begin
        if (kind[0]) core_pulse(core_cycles);
      end
      begin
        if (kind[1] && (kind != 3 || order == 0)) ring_pulse(ring_ps);
      end
    join
    if (kind == 3 && order == 1) ring_pulse(ring_ps);
  endtask

  task automatic run_script();
    logic [127:0] step;
    logic [7:0] code;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    int waited;
    int bench_count;

    for (int pc = 0; pc < int'(sizes[0]); pc++) begin
      step = script[pc];
      code = step[127:120];
      a = step[119:96];
      b = step[95:64];
      c = step[63:32];
      d = step[31:0];
      if (total_errors() > 30) begin
        fail("too many errors");
        finish();
        return;
      end
      case (code)
        OP_END: begin
          wait_cycles(300);
          if (packets_matched != int'(sizes[3])) fail("packets left unchecked at the end");
          if (dout_matched != int'(sizes[5])) fail("descriptors left unchecked at the end");
          finish();
          return;
        end
        OP_FRAMES: fc_limit = int'(d);
        OP_DESCS: dsc_limit = int'(d);
        OP_WAIT_FC: begin
          waited = 0;
          while (fc_sent != fc_limit && waited < int'(d)) begin
            @(negedge clk_f);
            waited++;
          end
          if (fc_sent != fc_limit) fail($sformatf("frames sent %0d of %0d", fc_sent, fc_limit));
        end
        OP_WAIT_DSC: begin
          waited = 0;
          while (dsc_sent != dsc_limit && waited < int'(d)) begin
            @(negedge clk_f);
            waited++;
          end
          if (dsc_sent != dsc_limit) fail($sformatf("descriptors sent %0d of %0d", dsc_sent, dsc_limit));
        end
        OP_WAIT: wait_cycles(int'(d));
        OP_DRAIN: begin
          waited = 0;
          while ((packets_matched < int'(b) || dout_matched < int'(c)) && waited < int'(d)) begin
            @(negedge clk_f);
            waited++;
          end
          if (packets_matched < int'(b)) begin
            fail($sformatf("expected packet %0d not seen (%0d due)", packets_matched, b));
          end
          if (dout_matched < int'(c)) begin
            fail($sformatf("expected descriptor %0d not seen (%0d due)", dout_matched, c));
          end
        end
        OP_CUT: begin
          while (core_reset && (cycle - fall_cycle < 14)) @(negedge clk_f);
          packet_cut_upto = int'(b);
          dout_cut_upto = int'(c);
          cut_seq++;
          wait_cycles(8);
        end
        OP_CREDITS: begin
          credit_mode = int'(a);
          credit_param = int'(d);
          credit_seq++;
          wait_cycles(1);
        end
        OP_DOUT_READY: begin
          ready_mode = int'(a);
          ready_percent = int'(d);
        end
        OP_RING_WRITE: ring_access(1'b1, a[7:0], b, 1'b0, '0, '0);
        OP_RING_READ: ring_access(1'b0, a[7:0], '0, 1'b1, b, c);
        OP_RING_POLL: begin
          waited = 0;
          ring_access(1'b0, a[7:0], '0, 1'b0, '0, '0);
          while (((response_data & c) != b) && waited < int'(d)) begin
            wait_cycles(20);
            waited += 20;
            ring_access(1'b0, a[7:0], '0, 1'b0, '0, '0);
          end
          if ((response_data & c) != b) begin
            fail($sformatf("register %02x stays %08x, waiting for %08x under %08x", a, response_data,
                           b, c));
          end
        end
        OP_RING_COUNTER: begin
          case (a[7:0])
            8'h08: bench_count = fc_frames_in;
            8'h09: bench_count = packets_out;
            8'h0A: bench_count = drops_seen;
            default: bench_count = errors_seen;
          endcase
          if (response_data != 32'(bench_count)) begin
            fail($sformatf("counter %02x reads %0d, the bench counted %0d", a, response_data, bench_count));
          end
        end
        OP_RESET: do_reset(int'(a), int'(b), int'(d));
        OP_POWER_ON: ;
        OP_PULSE: pulse(int'(a), int'(b), int'(c[31:24]), int'(c[23:0]), int'(d));
        OP_FIRST: begin
          if (a[0] && !first_fc_taken) fail("no frame taken at the first fc_ready after the reset");
          if (a[1] && !first_dsc_taken) fail("no descriptor taken at the first dsc_in_ready after the reset");
        end
        OP_RING_AFTER_UP: begin
          while (core_reset) @(negedge clk_f);
          repeat (int'(d)) @(negedge ring_clock);
          ring_access(1'b1, a[7:0], b, 1'b0, '0, '0);
        end
        OP_RING_SEND: ring_send(1'b1, a[7:0], b, 1'b0, '0, '0);
        OP_RING_FIRST: begin
          first_write = c[0];
          first_address = a[7:0];
          first_data = b;
          first_edge = int'(d);
          first_seq++;
          waited = 0;
          while (first_done != first_seq && waited < 2000) begin
            @(negedge clk_f);
            waited++;
          end
          if (first_done != first_seq) fail("ring request after the ring reset not sent");
        end
        OP_RELEASE: begin
          if (a[0]) begin
            off_edge(1'($urandom));
            release_core_reset();
          end
          if (a[1]) rst_ring_n = 1'b1;
        end
        OP_COUNT: begin
          count_stream = int'(a);
          wait_cycles(1);
          if (count_value != int'(d)) begin
            fail($sformatf("stream %0d has %0d packets, expected %0d", a, count_value, d));
          end
        end
        OP_FC_READY: begin
          for (int index = 0; index < 2 * int'(d); index++) begin
            @(negedge clk_f);
            if (fc_ready != a[0]) begin
              fail($sformatf("fc_ready is %0d, expected %0d", fc_ready, a[0]));
              break;
            end
          end
        end
        OP_FC_TAKEN: begin
          if (fc_sent < int'(b) || fc_sent > int'(d)) begin
            fail($sformatf("%0d frames taken at fc_, expected %0d to %0d", fc_sent, b, d));
          end
        end
        OP_WORKLOAD: begin
          workload_warm = int'(a);
          workload_frames = int'(d);
          workload_seq++;
        end
        OP_HEADER: begin
          header_count = int'(a);
          header_pairs[0] = b;
          header_pairs[1] = c;
          header_pairs[2] = d;
        end
        OP_AUTO_READ_DONE: auto_read_done[a[6:0]] = d[0];
        OP_WAIT_DOUT: begin
          dout_query = int'(b);
          waited = 0;
          wait_cycles(1);
          while (!dout_query_matched && waited < int'(d)) begin
            @(negedge clk_f);
            waited++;
          end
          if (!dout_query_matched) fail($sformatf("descriptor %0d not seen", b));
        end
        OP_FOREIGN: foreign = a[0];
        OP_ORDER: begin
          order_first = int'(b);
          order_count = int'(d);
          order_seq++;
          wait_cycles(1);
        end
        OP_RING_PROBE: begin
          probe_seq++;
          waited = 0;
          while (probe_done != probe_seq && waited < 2000) begin
            @(negedge clk_f);
            waited++;
          end
          if (probe_done != probe_seq) fail("no ring request served after the ring reset");
        end
        default: fail($sformatf("unknown script step %02x", code));
      endcase
    end
    fail("script without an end");
    finish();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh($sformatf("tests/cases/%s/sizes.hex", test), sizes);
    $readmemh($sformatf("tests/cases/%s/script.hex", test), script);

    errors = 0;
    finished = 1'b0;
    armed = 1'b0;
    core_reset = 1'b1;
    fall_cycle = 0;
    release_cycle = 0;
    released = 1'b0;
    reset_seen = 0;
    cycle = 0;
    fc_limit = 0;
    fc_flush = 0;
    fc_flush_to = 0;
    dsc_limit = 0;
    dsc_flush = 0;
    dsc_flush_to = 0;
    count_clear = 0;
    rx_flush = 0;
    auto_read_done = '0;
    credit_mode = 0;
    credit_param = 4;
    credit_seq = 0;
    ready_mode = 0;
    ready_percent = 100;
    packet_cut_upto = 0;
    dout_cut_upto = 0;
    cut_seq = 0;
    count_stream = 0;
    header_count = 1;
    header_pairs[0] = 32'h0000FFFF;
    header_pairs[1] = '0;
    header_pairs[2] = '0;
    workload_warm = 0;
    workload_frames = 0;
    workload_seq = 0;
    dout_query = 0;
    request_seq = 0;
    request_write = 1'b0;
    request_address = '0;
    request_data = '0;
    request_check = 1'b0;
    request_expect = '0;
    request_mask = '0;
    foreign = 1'b0;
    probe_seq = 0;
    order_first = 0;
    order_count = 0;
    order_seq = 0;
    first_seq = 0;
    first_write = 1'b0;
    first_address = '0;
    first_data = '0;
    first_edge = 0;
    test_mode = (test == "testmode");
    scan_en = 1'b0;
    scan_in = '0;

    // both resets low from the start, rst_n long enough for the whole sequence, or
    // across as many clk_f and clk_ring edges as the script's first step gives
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    if (script[0][127:120] == OP_POWER_ON) begin
      fork
        begin
          repeat (int'(script[0][95:64])) @(posedge clk_f);
          #(period_ns * (0.05 + 0.9 * real'($urandom % 1000) / 1000.0));
          release_core_reset();
        end
        begin
          repeat (int'(script[0][63:32])) @(posedge clk_ring);
          #(10.0 * (0.05 + 0.9 * real'($urandom % 1000) / 1000.0));
          rst_ring_n = 1'b1;
        end
      join
      $display("power-on: rst_n low across %0d clk_f edges, rst_ring_n across %0d clk_ring edges",
               int'(script[0][95:64]), int'(script[0][63:32]));
    end else begin
      #(60.0 * period_ns);
      off_edge(1'($urandom));
      release_core_reset();
      #(RING_RESET_NS);
      rst_ring_n = 1'b1;
    end

    while (core_reset) @(negedge clk_f);
    wait_cycles(40);
    run_script();
  end

endmodule
