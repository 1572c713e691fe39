`timescale 1ns/1ps

module fcib_snapshot_reset_tb;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h05;
  localparam logic [7:0] ADDRESS_FRAMES_IN = 8'h08;

  localparam int STATUS_SNAPSHOT = 1;
  localparam int STATUS_CORE_UP = 2;

  localparam int SENDS = 4;
  localparam int STATUS_FRAMES = 3;
  localparam int BAD_FRAMES = 2;
  localparam real HOLD_NS = 400.0;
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
    $display("ERROR %0.1f ns: %s", $realtime, message);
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

  // clk_ring is asynchronous, so the seed picks its phase
  initial begin
    clk_ring = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    #(real'((seed * 3701) % 10000) / 1000.0);
    forever #5.0 clk_ring = ~clk_ring;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    finish();
  end

  // counts of the bench since the last core reset
  int frames_taken;
  int bad_taken;
  int packets_seen;
  int errors_seen;
  int setups_seen;
  int sends_done;
  int frames_out;

  // link: keeps at most eight credits outstanding and takes one back at each block
  int link_credits;
  int packet_beat;

  always @(negedge clk_f) begin
    if (!ib_up) begin
      link_credits = 0;
      packet_beat = 0;
      ib_crd_inc = '0;
    end else begin
      ib_crd_inc = (link_credits < 8) ? 4'd1 : 4'd0;
      link_credits += int'(ib_crd_inc);
    end
  end

  always @(posedge clk_f) begin
    if (ib_up && ib_valid) begin
      if (ib_sop) packet_beat = 0;
      if (packet_beat % 2 == 0) link_credits--;
      packet_beat++;
      if (ib_eop) packets_seen++;
    end
  end

  // descriptors out: FRAME_OUT words are skipped, the others counted by type
  int words_left;

  always @(posedge dsc_clk) begin
    if (dsc_out_valid && dsc_out_ready) begin
      if (words_left > 0) begin
        words_left--;
      end else begin
        case (dsc_out_data[127:124])
          4'd1: setups_seen++;
          4'd2: sends_done++;
          4'd3: begin
            frames_out++;
            words_left = (int'(dsc_out_data[115:104]) + 15) / 16;
          end
          4'd4: errors_seen++;
          default: fail($sformatf("descriptor type %0d out", dsc_out_data[127:124]));
        endcase
      end
    end
  end

  // FC frames of one beat: a 24-byte header and a payload of 32 bytes
  function automatic logic [511:0] frame_beat(logic [7:0] r_ctl, logic [15:0] ox_id);
    logic [7:0] bytes [64];
    logic [511:0] beat;
    for (int index = 0; index < 64; index++) bytes[index] = 8'(index * 7 + 3);
    bytes[0] = r_ctl;
    {bytes[1], bytes[2], bytes[3]} = 24'h010203;
    bytes[4] = 8'h00;
    {bytes[5], bytes[6], bytes[7]} = 24'h040506;
    bytes[8] = 8'h08;
    {bytes[9], bytes[10], bytes[11]} = 24'h290000;
    bytes[12] = 8'h00;
    bytes[13] = 8'h00;
    {bytes[14], bytes[15]} = 16'h0000;
    {bytes[16], bytes[17]} = ox_id;
    {bytes[18], bytes[19]} = 16'hFFFF;
    {bytes[20], bytes[21], bytes[22], bytes[23]} = 32'h0;
    for (int index = 0; index < 64; index++) beat[8*index +: 8] = bytes[index];
    return beat;
  endfunction

  task automatic send_frame(logic [7:0] r_ctl, logic [15:0] ox_id, logic bad);
    @(negedge fc_clk);
    fc_valid = 1'b1;
    fc_data = frame_beat(r_ctl, ox_id);
    fc_sof = 1'b1;
    fc_eof = 1'b1;
    fc_bytes = 6'd56;
    fc_port = 3'd2;
    fc_err = bad;
    do @(posedge fc_clk); while (!fc_ready);
    frames_taken++;
    if (bad) bad_taken++;
    @(negedge fc_clk);
    fc_valid = 1'b0;
    fc_sof = 1'b0;
    fc_eof = 1'b0;
    fc_err = 1'b0;
  endtask

  task automatic send_word(logic [127:0] word);
    @(negedge dsc_clk);
    dsc_in_valid = 1'b1;
    dsc_in_data = word;
    do @(posedge dsc_clk); while (!dsc_in_ready);
    @(negedge dsc_clk);
    dsc_in_valid = 1'b0;
  endtask

  // QP 1 at 4,096 MTU, and a SEND of one 16-byte IU word on a chosen QP
  task automatic qp_setup();
    send_word({4'd1, 1'b0, 7'd1, 24'h000123, 16'h0042, 4'd0, 3'd5, 4'd1, 41'd0, 24'd0});
  endtask

  task automatic send_iu(logic [6:0] qp, int number);
    send_word({4'd5, 1'b0, qp, 12'd16, 104'd0});
    send_word({32'(number), 32'hA5A5_0000, 32'h1234_5678, 32'h9ABC_DEF0});
  endtask

  // ring: a command word and its data word on consecutive clk_ring cycles,
  // both seen again at ring_out one cycle later
  task automatic ring_access(logic write, logic [7:0] address, logic [31:0] value, output logic [31:0] result);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = {write, 1'b0, 6'd0, 16'd0, address};
    @(negedge clk_ring);
    ring_in_data = value;
    if (!ring_out_valid || !ring_out_data[30]) fail($sformatf("ring request to %02x not served", address));
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    result = ring_out_data;
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value);
    logic [31:0] ignored;
    ring_access(1'b1, address, value, ignored);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    ring_access(1'b0, address, '0, value);
  endtask

  task automatic read_counters(output logic [31:0] values [4]);
    for (int index = 0; index < 4; index++) ring_read(ADDRESS_FRAMES_IN + 8'(index), values[index]);
  endtask

  task automatic check_counters(string when, logic [31:0] got [4], logic [31:0] want [4]);
    string names [4] = '{"FRAMES_IN", "PACKETS_OUT", "DROPS", "ERRORS"};
    for (int index = 0; index < 4; index++) begin
      if (got[index] !== want[index]) begin
        fail($sformatf("%s: %s reads %0d, expected %0d", when, names[index], got[index], want[index]));
      end
    end
  endtask

  function automatic int seen(int which);
    case (which)
      0: return setups_seen;
      1: return frames_out;
      2: return sends_done;
      3: return packets_seen;
      default: return errors_seen;
    endcase
  endfunction

  task automatic wait_for(int which, int target);
    string names [5] = '{"SETUP_DONE", "FRAME_OUT", "SEND_DONE", "packets", "ERROR"};
    int waited;
    waited = 0;
    while (seen(which) < target && waited < 20000) begin
      @(negedge clk_f);
      waited++;
    end
    if (seen(which) < target) fail($sformatf("%s: %0d of %0d seen", names[which], seen(which), target));
  endtask

  task automatic wait_snapshot_closed(real limit_ns, output logic closed);
    logic [31:0] status;
    real start_ns;
    start_ns = $realtime;
    ring_read(ADDRESS_STATUS, status);
    while (status[STATUS_SNAPSHOT] && ($realtime - start_ns < limit_ns)) ring_read(ADDRESS_STATUS, status);
    closed = !status[STATUS_SNAPSHOT];
  endtask

  task automatic clear_counts();
    frames_taken = 0;
    bad_taken = 0;
    packets_seen = 0;
    errors_seen = 0;
    setups_seen = 0;
    sends_done = 0;
    frames_out = 0;
  endtask

  task automatic wait_core_up();
    int waited;
    waited = 0;
    while (!ib_up && waited < 400) begin
      @(negedge clk_f);
      waited++;
    end
    if (!ib_up) fail("ib_up did not rise after the reset");
  endtask

  // every counter moves: frames in, packets out, drops and errors
  task automatic traffic(int round);
    qp_setup();
    for (int index = 0; index < STATUS_FRAMES; index++) send_frame(8'h07, 16'(index), 1'b0);
    for (int index = 0; index < BAD_FRAMES; index++) send_frame(8'h07, 16'(index + 8), 1'b1);
    for (int index = 0; index < SENDS; index++) send_iu(7'd1, round * 16 + index);
    send_iu(7'd2, round * 16 + 15);
    wait_for(0, 1);
    wait_for(1, STATUS_FRAMES);
    wait_for(2, SENDS);
    wait_for(3, SENDS);
    wait_for(4, BAD_FRAMES + 1);
    repeat (20) @(negedge clk_f);
  endtask

  int window;
  int after;
  int waited_out;

  // a snapshot whose read is cut by rst_n delay_ns after the ring served its write
  task automatic snapshot_with_reset(int round, real delay_ns, logic [31:0] want [4]);
    logic [31:0] status;
    logic [31:0] got [4];
    logic [31:0] zero [4];
    logic open_at_reset;
    logic closed;
    real served_ns;

    zero = '{default: '0};
    ring_write(ADDRESS_SNAPSHOT, 32'd1);
    served_ns = $realtime - 5.0;
    #(delay_ns - ($realtime - served_ns));
    rst_n = 1'b0;
    clear_counts();

    ring_read(ADDRESS_STATUS, status);
    open_at_reset = status[STATUS_SNAPSHOT];
    wait_snapshot_closed(HOLD_NS - 150.0, closed);
    if (closed) begin
      read_counters(got);
      ring_read(ADDRESS_STATUS, status);
      if (status[STATUS_CORE_UP]) fail("the engine is out of reset under a held rst_n");
      if (open_at_reset) begin
        window++;
        check_counters($sformatf("round %0d, reset %0.1f ns after the snapshot write, inside the read", round,
                                 delay_ns), got, want);
      end else begin
        after++;
        check_counters($sformatf("round %0d, reset %0.1f ns after the snapshot write, after the read", round,
                                 delay_ns), got, want);
      end
    end
    $display("round %0d: rst_n %0.1f ns after the snapshot write, read %0s", round, delay_ns,
             !closed ? "waits for the engine" : open_at_reset ? "open at the reset, closed inside it" :
             "closed at the first read after the reset");

    #(HOLD_NS - ($realtime - served_ns - delay_ns));
    @(negedge clk_f);
    rst_n = 1'b1;
    wait_core_up();

    // a snapshot that waited for the engine takes its counts after the reset
    if (!closed) begin
      waited_out++;
      wait_snapshot_closed(2000.0, closed);
      if (!closed) fail($sformatf("round %0d: the snapshot never closed", round));
      read_counters(got);
      check_counters($sformatf("round %0d, snapshot taken after the reset", round), got, zero);
    end
  endtask

  initial begin
    real first_ns;
    real step_ns;
    int rounds;
    logic [31:0] want [4];
    logic [31:0] got [4];
    logic closed;

    if (!$value$plusargs("first_ns=%f", first_ns)) first_ns = 10.0;
    if (!$value$plusargs("step_ns=%f", step_ns)) step_ns = 2.0;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 24;

    errors = 0;
    finished = 1'b0;
    window = 0;
    after = 0;
    waited_out = 0;
    words_left = 0;
    clear_counts();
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

    // bring up: both resets from time 0, then the ring enables the engine
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    #(60.0 * period_ns);
    rst_n = 1'b1;
    #(50.0);
    rst_ring_n = 1'b1;
    wait_core_up();
    repeat (4) @(negedge clk_ring);
    ring_write(ADDRESS_CONTROL, 32'd1);

    for (int round = 0; round < rounds && !finished; round++) begin
      traffic(round);
      want = '{32'(frames_taken), 32'(packets_seen), 32'(bad_taken), 32'(errors_seen)};

      // a plain snapshot first, to show what the counters hold
      ring_write(ADDRESS_SNAPSHOT, 32'd1);
      wait_snapshot_closed(2000.0, closed);
      if (!closed) fail($sformatf("round %0d: the plain snapshot never closed", round));
      read_counters(got);
      check_counters($sformatf("round %0d, plain snapshot", round), got, want);

      snapshot_with_reset(round, first_ns + step_ns * real'(round), want);
    end

    $display("resets inside an open read %0d, after the ring's capture %0d, before the ring saw the acknowledge %0d",
             window, after, waited_out);
    if (window == 0) fail("no reset fell inside an open snapshot read");
    finish();
  end

endmodule
