`timescale 1ns/1ps

module fcib_send_credit_tb;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;

  localparam int CREDITS = 8;
  localparam int STALL_CYCLES = 2000;
  localparam int SETTLE_CYCLES = 3000;
  localparam int TAIL_SENDS = 2;
  localparam real WATCHDOG_NS = 60000.0;

  // SENDs that must be accepted go on QP 1, those that must be refused on
  // QP 2, so that every SEND_DONE, ERROR and packet names its case
  localparam logic [6:0] QP_ACCEPTED = 7'd1;
  localparam logic [6:0] QP_REFUSED = 7'd2;
  localparam logic [23:0] DEST_ACCEPTED = 24'h00A123;
  localparam logic [23:0] DEST_REFUSED = 24'h00B456;
  localparam logic [3:0] NO_CREDIT = 4'd8;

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
    if (errors <= 20) $display("ERROR %0.1f ns: %s", $realtime, message);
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
    forever #5.0 clk_ring = ~clk_ring;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    finish();
  end

  // outputs are judged from the release of rst_n on, so that a random start
  // state shows nothing before the reset has acted
  logic armed;

  // link: keeps at most eight credits outstanding; counts SEND Only packets
  // by DestQP
  int link_credits;
  int packet_beat;
  int cycle;
  int packets_accepted;
  int packets_refused;

  always @(negedge clk_f) begin
    cycle++;
    if (!ib_up || !armed) begin
      link_credits = 0;
      packet_beat = 0;
      ib_crd_inc = '0;
    end else begin
      if (ib_valid) begin
        if (ib_sop) begin
          packet_beat = 0;
          if (ib_data[71:64] != 8'h04) fail($sformatf("packet with opcode %02x", ib_data[71:64]));
          if ({ib_data[111:104], ib_data[119:112], ib_data[127:120]} == DEST_ACCEPTED) packets_accepted++;
          else if ({ib_data[111:104], ib_data[119:112], ib_data[127:120]} == DEST_REFUSED) begin
            packets_refused++;
            fail($sformatf("cycle %0d: ib_ SEND Only packet to DestQP %06x, of a SEND sent without a credit", cycle,
                           DEST_REFUSED));
          end else fail($sformatf("packet to DestQP %06x", {ib_data[111:104], ib_data[119:112], ib_data[127:120]}));
        end
        if (packet_beat % 2 == 0) link_credits--;
        packet_beat++;
      end
      ib_crd_inc = (link_credits < 8) ? 4'd1 : 4'd0;
      link_credits += int'(ib_crd_inc);
    end
  end

  // descriptors out
  int setups_seen;
  int done_accepted;
  int done_refused;
  int no_credit_accepted;
  int no_credit_refused;

  always @(posedge dsc_clk) begin
    if (armed && dsc_out_valid && dsc_out_ready) begin
      case (dsc_out_data[127:124])
        4'd1: setups_seen++;
        4'd2: begin
          if (dsc_out_data[122:116] == QP_ACCEPTED) done_accepted++;
          else begin
            done_refused++;
            fail($sformatf("cycle %0d: dsc_out SEND_DONE %032x of QP %0d, whose SEND had no credit", cycle,
                           dsc_out_data, dsc_out_data[122:116]));
          end
        end
        4'd4: begin
          if (dsc_out_data[123:120] != NO_CREDIT || dsc_out_data[119:112] != 8'd0) begin
            fail($sformatf("cycle %0d: dsc_out ERROR %032x, code %0d", cycle, dsc_out_data, dsc_out_data[123:120]));
          end else if (dsc_out_data[111:105] == QP_REFUSED) begin
            no_credit_refused++;
          end else begin
            no_credit_accepted++;
            fail($sformatf("cycle %0d: dsc_out ERROR NO_CREDIT %032x of QP %0d, sent with a credit", cycle,
                           dsc_out_data, dsc_out_data[111:105]));
          end
        end
        default: fail($sformatf("cycle %0d: dsc_out descriptor %032x", cycle, dsc_out_data));
      endcase
    end
  end

  // descriptors in
  task automatic send_word(logic [127:0] word);
    @(negedge dsc_clk);
    dsc_in_valid = 1'b1;
    dsc_in_data = word;
    do @(posedge dsc_clk); while (!dsc_in_ready);
    @(negedge dsc_clk);
    dsc_in_valid = 1'b0;
  endtask

  task automatic qp_setup(logic [6:0] qp, logic [23:0] dest_qpn);
    send_word({4'd1, 1'b0, qp, dest_qpn, 16'h0042, 4'd0, 3'd5, 4'd8, 41'd0, 24'h000100});
  endtask

  int sends;

  task automatic send_iu(logic [6:0] qp, int bytes);
    send_word({4'd5, 1'b0, qp, 12'(bytes), 104'd0});
    for (int word = 0; word < (bytes + 15) / 16; word++) send_word({$urandom, $urandom, $urandom, $urandom});
    sends++;
  endtask

  task automatic send_any(logic [6:0] qp);
    send_iu(qp, $urandom_range(256, 1));
  endtask

  task automatic wait_clk_f(int cycles);
    repeat (cycles) @(negedge clk_f);
  endtask

  // lets exactly this many SEND_DONEs transfer at dsc_out, with the words
  // between them
  task automatic release_done(int count);
    int target;
    int waited;
    target = done_accepted + done_refused + count;
    waited = 0;
    @(negedge dsc_clk);
    dsc_out_ready = 1'b1;
    while (done_accepted + done_refused < target && waited < 2000) begin
      @(negedge dsc_clk);
      waited++;
    end
    dsc_out_ready = 1'b0;
    if (done_accepted + done_refused != target) begin
      fail($sformatf("%0d SEND_DONEs out at dsc_out, expected %0d", done_accepted + done_refused, target));
    end
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 1'b0, 6'd0, 16'd0, address};
    @(negedge clk_ring);
    ring_in_data = value;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  initial begin
    int returned;
    int waited;

    errors = 0;
    finished = 1'b0;
    armed = 1'b0;
    cycle = 0;
    sends = 0;
    packets_accepted = 0;
    packets_refused = 0;
    setups_seen = 0;
    done_accepted = 0;
    done_refused = 0;
    no_credit_accepted = 0;
    no_credit_refused = 0;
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
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ib_crd_inc = '0;
    void'($urandom(seed * 7919 + 53));
    returned = 2 + seed % 4;

    // seed 1 holds dsc_out_ready low from power-up, other seeds after the
    // SETUP_DONEs
    dsc_out_ready = (seed != 1);

    // bring up
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    #(60.0 * period_ns);
    rst_n = 1'b1;
    armed = 1'b1;
    #(50.0);
    rst_ring_n = 1'b1;
    waited = 0;
    while (!ib_up && waited < 400) begin
      @(negedge clk_f);
      waited++;
    end
    if (!ib_up) fail("ib_up did not rise");
    repeat (4) @(negedge clk_ring);
    ring_write(ADDRESS_CONTROL, 32'd1);

    // two QPs at 4,096 MTU with a READ depth of 8
    qp_setup(QP_ACCEPTED, DEST_ACCEPTED);
    qp_setup(QP_REFUSED, DEST_REFUSED);
    if (seed != 1) begin
      waited = 0;
      while (setups_seen < 2 && waited < 400) begin
        @(negedge dsc_clk);
        waited++;
      end
      @(negedge dsc_clk);
      dsc_out_ready = 1'b0;
    end

    // every credit taken, with the SEND_DONEs held at dsc_out
    send_iu(QP_ACCEPTED, 1);
    send_iu(QP_ACCEPTED, 256);
    for (int index = 2; index < CREDITS; index++) send_any(QP_ACCEPTED);
    wait_clk_f(STALL_CYCLES);
    send_any(QP_REFUSED);
    wait_clk_f(STALL_CYCLES / 4);

    // some SEND_DONEs transfer and return as many credits, no more
    release_done(returned);
    for (int index = 0; index < returned; index++) send_any(QP_ACCEPTED);
    wait_clk_f(STALL_CYCLES / 4);
    send_any(QP_REFUSED);
    wait_clk_f(STALL_CYCLES / 4);

    // everything out, then SENDs on the credits that came back
    @(negedge dsc_clk);
    dsc_out_ready = 1'b1;
    wait_clk_f(SETTLE_CYCLES);
    for (int index = 0; index < TAIL_SENDS; index++) send_any(QP_ACCEPTED);
    wait_clk_f(SETTLE_CYCLES);

    if (setups_seen != 2) fail($sformatf("%0d SETUP_DONEs for 2 QP_SETUPs", setups_seen));
    if (done_accepted != CREDITS + returned + TAIL_SENDS) begin
      fail($sformatf("%0d SEND_DONEs of QP %0d, expected %0d", done_accepted, QP_ACCEPTED,
                     CREDITS + returned + TAIL_SENDS));
    end
    if (packets_accepted != CREDITS + returned + TAIL_SENDS) begin
      fail($sformatf("%0d SEND packets of QP %0d, expected %0d", packets_accepted, QP_ACCEPTED,
                     CREDITS + returned + TAIL_SENDS));
    end
    if (no_credit_refused != 2) fail($sformatf("%0d ERROR NO_CREDIT of QP %0d, expected 2", no_credit_refused, QP_REFUSED));
    $display("SENDs %0d, credits returned while stalled %0d: SEND_DONE %0d, packets %0d, NO_CREDIT %0d; without a credit SEND_DONE %0d, packets %0d",
             sends, returned, done_accepted, packets_accepted, no_credit_refused, done_refused, packets_refused);
    finish();
  end

endmodule
