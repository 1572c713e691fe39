`timescale 1ns/1ps

module fcib_xfer_fields_tb;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_SLID = 8'h02;
  localparam logic [7:0] ADDRESS_PKEY = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;

  localparam int EXCHANGES = 8;
  localparam int ROUNDS = 12;
  localparam int FRAME_MAX = 192;
  localparam int READS_MAX = EXCHANGES * ROUNDS;
  localparam int PACKET_BYTES = 40;
  localparam real WATCHDOG_NS = 80000.0;

  localparam logic [6:0] QP = 7'd1;
  localparam logic [23:0] DEST_QPN = 24'h3A5C71;
  localparam logic [15:0] DLID = 16'h0C35;
  localparam logic [3:0] SL = 4'd6;
  localparam logic [15:0] SLID = 16'h0A17;
  localparam logic [15:0] PKEY = 16'h8123;

  // DF_CTL values: the first four put payload bytes 0 to 7 at the end of a
  // beat, so the reserved bytes 8 to 11 of the IU open one more beat
  localparam int SHAPES = 8;
  localparam logic [7:0] SHAPE_DF_CTL [SHAPES] = '{8'h10, 8'h02, 8'h21, 8'h13, 8'h00, 8'h11, 8'h03, 8'h33};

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
    #(real'((seed * 2903) % 10000) / 1000.0);
    forever #5.0 clk_ring = ~clk_ring;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    finish();
  end

  // expected READ Request packets, in the order of their XFER_RDY frames
  logic [7:0] expected [READS_MAX][PACKET_BYTES];
  int expected_count;
  int packets_seen;
  int setups_seen;

  // link with eight credits outstanding at most
  // outputs are sampled at the falling edge, half a cycle after their
  // registers moved, to avoid a race with the edge that moves them
  int link_credits;
  int packet_beat;
  logic [7:0] packet [PACKET_BYTES];
  logic packet_long;

  task automatic check_packet();
    int index;
    index = packets_seen;
    packets_seen++;
    if (packet_long) begin
      fail($sformatf("packet %0d is longer than %0d bytes", index, PACKET_BYTES));
      return;
    end
    if (index >= expected_count) begin
      fail($sformatf("packet %0d with no XFER_RDY behind it", index));
      return;
    end
    for (int position = 0; position < PACKET_BYTES; position++) begin
      if (packet[position] !== expected[index][position]) begin
        fail($sformatf("READ %0d byte %0d is %02x, expected %02x", index, position, packet[position],
                       expected[index][position]));
      end
    end
  endtask

  always @(negedge clk_f) begin
    if (!ib_up) begin
      link_credits = 0;
      packet_beat = 0;
      ib_crd_inc = '0;
    end else begin
      if (ib_valid) begin
        if (ib_sop) begin
          packet_beat = 0;
          packet_long = 1'b0;
        end
        if (packet_beat % 2 == 0) link_credits--;
        for (int index = 0; index < 32; index++) begin
          if (packet_beat * 32 + index < PACKET_BYTES) packet[packet_beat * 32 + index] = ib_data[8*index +: 8];
        end
        if (packet_beat >= 2) packet_long = 1'b1;
        if (!ib_eop && ib_bytes != 5'd0) fail($sformatf("ib_bytes %0d inside a packet", ib_bytes));
        packet_beat++;
        if (ib_eop) begin
          if (ib_bytes != 5'(PACKET_BYTES % 32)) fail($sformatf("last beat of %0d bytes", ib_bytes));
          check_packet();
        end
      end
      ib_crd_inc = (link_credits < 8) ? 4'd1 : 4'd0;
      link_credits += int'(ib_crd_inc);
    end
  end

  // no frame of this bench may give an ERROR or FRAME_OUT
  always @(negedge dsc_clk) begin
    if (dsc_out_valid && dsc_out_ready) begin
      case (dsc_out_data[127:124])
        4'd1: setups_seen++;
        4'd3: fail($sformatf("FRAME_OUT of R_CTL %02x", dsc_out_data[103:96]));
        4'd4: fail($sformatf("ERROR code %0d on exchange %0d, R_CTL %02x", dsc_out_data[123:120],
                             dsc_out_data[119:112], dsc_out_data[103:96]));
        default: fail($sformatf("descriptor type %0d out", dsc_out_data[127:124]));
      endcase
    end
  end

  // descriptors in
  task automatic send_word(logic [127:0] word);
    @(negedge dsc_clk);
    dsc_in_valid = 1'b1;
    dsc_in_data = word;
    while (!dsc_in_ready) @(negedge dsc_clk);
    @(posedge dsc_clk);
    @(negedge dsc_clk);
    dsc_in_valid = 1'b0;
    dsc_in_data = {4{$urandom}};
  endtask

  // ring command and data words on consecutive clk_ring cycles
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

  // FC frames
  logic [7:0] frame [FRAME_MAX];
  int frame_size;
  int frames_sent;
  int frames_split;

  function automatic int optional_bytes(logic [7:0] df_ctl);
    int device;
    case (df_ctl[1:0])
      2'd0: device = 0;
      2'd1: device = 16;
      2'd2: device = 32;
      default: device = 64;
    endcase
    return (df_ctl[5] ? 16 : 0) + (df_ctl[4] ? 32 : 0) + device;
  endfunction

  // FCP_XFER_RDY: 24-byte header, optional headers of random bytes, and the
  // 12-byte IU of DATA_RO, BURST_LEN and four reserved bytes
  task automatic build_xfer_rdy(logic [7:0] df_ctl, logic [15:0] ox_id, logic [15:0] seq_cnt,
                                logic [31:0] data_ro, logic [31:0] burst_len);
    int strip;
    strip = 24 + optional_bytes(df_ctl);
    frame_size = strip + 12;
    for (int index = 0; index < FRAME_MAX; index++) frame[index] = 8'($urandom);
    frame[0] = 8'h05;
    {frame[1], frame[2], frame[3]} = 24'h010203;
    frame[4] = 8'h00;
    {frame[5], frame[6], frame[7]} = 24'h040506;
    frame[8] = 8'h08;
    {frame[9], frame[10], frame[11]} = 24'h890000;
    frame[12] = 8'($urandom);
    frame[13] = df_ctl;
    {frame[14], frame[15]} = seq_cnt;
    {frame[16], frame[17]} = ox_id;
    {frame[18], frame[19]} = 16'($urandom);
    {frame[20], frame[21], frame[22], frame[23]} = 32'd0;
    {frame[strip], frame[strip + 1], frame[strip + 2], frame[strip + 3]} = data_ro;
    {frame[strip + 4], frame[strip + 5], frame[strip + 6], frame[strip + 7]} = burst_len;
    {frame[strip + 8], frame[strip + 9], frame[strip + 10], frame[strip + 11]} = 32'd0;
    if ((strip + 8 + 63) / 64 < (frame_size + 63) / 64) frames_split++;
  endtask

  // bytes past the end of the last beat, and every control pin outside the
  // beats it qualifies, carry random values
  task automatic send_frame(logic [2:0] port);
    int beats;
    beats = (frame_size + 63) / 64;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge fc_clk);
      fc_valid = 1'b1;
      for (int index = 0; index < 64; index++) begin
        fc_data[8*index +: 8] = (beat * 64 + index < frame_size) ? frame[beat * 64 + index] : 8'($urandom);
      end
      fc_sof = (beat == 0);
      fc_eof = (beat == beats - 1);
      fc_bytes = fc_eof ? 6'(frame_size % 64) : 6'($urandom);
      fc_port = fc_sof ? port : 3'($urandom);
      fc_err = fc_eof ? 1'b0 : 1'($urandom);
      while (!fc_ready) @(negedge fc_clk);
      @(posedge fc_clk);
    end
    frames_sent++;
    @(negedge fc_clk);
    fc_valid = 1'b0;
    for (int index = 0; index < 16; index++) fc_data[32*index +: 32] = $urandom;
    fc_sof = 1'($urandom);
    fc_eof = 1'($urandom);
    fc_bytes = 6'($urandom);
    fc_port = 3'($urandom);
    fc_err = 1'($urandom);
  endtask

  // exchanges, all data to FC on one QP
  logic [63:0] exchange_va [EXCHANGES];
  logic [31:0] exchange_rkey [EXCHANGES];
  logic [31:0] exchange_base [EXCHANGES];
  logic [7:0] exchange_number [EXCHANGES];
  logic [23:0] next_psn;
  int mtu_bytes;

  function automatic logic [31:0] icrc(logic [7:0] bytes [PACKET_BYTES], int count);
    logic [31:0] crc;
    logic [7:0] value;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < count; index++) begin
      value = bytes[index];
      if (index == 0) value = 8'hF0;
      if (index == 12) value = 8'hFF;
      crc ^= {24'd0, value};
      for (int bit_index = 0; bit_index < 8; bit_index++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic expect_read(int exchange, logic [31:0] data_ro, logic [31:0] burst_len);
    logic [7:0] bytes [PACKET_BYTES];
    logic [63:0] va;
    logic [31:0] crc;
    int count;

    va = exchange_va[exchange] + 64'(data_ro) - 64'(exchange_base[exchange]);
    count = (int'(burst_len) + mtu_bytes - 1) / mtu_bytes;
    if (count < 1) count = 1;

    bytes[0] = 8'h00;
    bytes[1] = {SL, 4'h2};
    {bytes[2], bytes[3]} = DLID;
    {bytes[4], bytes[5]} = 16'(PACKET_BYTES / 4);
    {bytes[6], bytes[7]} = SLID;
    bytes[8] = 8'h0C;
    bytes[9] = 8'h00;
    {bytes[10], bytes[11]} = PKEY;
    bytes[12] = 8'h00;
    {bytes[13], bytes[14], bytes[15]} = DEST_QPN;
    bytes[16] = 8'h80;
    {bytes[17], bytes[18], bytes[19]} = next_psn;
    {bytes[20], bytes[21], bytes[22], bytes[23], bytes[24], bytes[25], bytes[26], bytes[27]} = va;
    {bytes[28], bytes[29], bytes[30], bytes[31]} = exchange_rkey[exchange];
    {bytes[32], bytes[33], bytes[34], bytes[35]} = burst_len;
    crc = icrc(bytes, PACKET_BYTES - 4);
    {bytes[39], bytes[38], bytes[37], bytes[36]} = crc;

    expected[expected_count] = bytes;
    expected_count++;
    next_psn += 24'(count);
  endtask

  task automatic wait_packets(int target);
    int waited;
    waited = 0;
    while (packets_seen < target && waited < 20000) begin
      @(negedge clk_f);
      waited++;
    end
    if (packets_seen < target) fail($sformatf("%0d of %0d READ Requests seen", packets_seen, target));
  endtask

  initial begin
    logic [31:0] status;
    logic [2:0] mtu_code;
    logic [23:0] start_psn;
    int order [EXCHANGES];
    int waited;

    errors = 0;
    finished = 1'b0;
    expected_count = 0;
    packets_seen = 0;
    setups_seen = 0;
    frames_sent = 0;
    frames_split = 0;
    packet_long = 1'b0;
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

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed * 7919 + 17));
    mtu_code = 3'(1 + seed % 5);
    mtu_bytes = 128 << mtu_code;
    start_psn = 24'hFFFFFF - 24'($urandom_range(40));
    next_psn = start_psn;

    // bring up, then SLID, PKEY and enable through the ring
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    #(60.0 * period_ns);
    rst_n = 1'b1;
    #(50.0);
    rst_ring_n = 1'b1;
    waited = 0;
    while (!ib_up && waited < 400) begin
      @(negedge clk_f);
      waited++;
    end
    if (!ib_up) fail("ib_up did not rise");
    repeat (4) @(negedge clk_ring);
    ring_write(ADDRESS_SLID, {16'd0, SLID});
    ring_write(ADDRESS_PKEY, {16'd0, PKEY});
    ring_write(ADDRESS_CONTROL, 32'd1);
    waited = 0;
    do begin
      ring_access(1'b0, ADDRESS_STATUS, '0, status);
      waited++;
    end while (status[0] && waited < 100);
    if (status[0]) fail("the configuration copy never closed");

    // QP with a READ depth of 8, and one exchange per XFER_RDY of a round
    send_word({4'd1, 1'b0, QP, DEST_QPN, DLID, SL, mtu_code, 4'd8, 41'd0, start_psn});
    for (int exchange = 0; exchange < EXCHANGES; exchange++) begin
      exchange_number[exchange] = 8'(8'h40 + exchange * 29);
      exchange_va[exchange] = {$urandom, $urandom};
      exchange_rkey[exchange] = $urandom;
      exchange_base[exchange] = $urandom;
      send_word({4'd2, exchange_number[exchange], QP, 1'b1, 12'd0, exchange_rkey[exchange], $urandom,
                 exchange_base[exchange]});
      send_word({64'd0, exchange_va[exchange]});
    end
    repeat (40) @(negedge dsc_clk);
    if (setups_seen != 1) fail($sformatf("%0d SETUP_DONE for one QP_SETUP", setups_seen));

    // each round sends one XFER_RDY per exchange, every DF_CTL shape once,
    // back to back or with short gaps, then closes the READs
    for (int round = 0; round < ROUNDS && !finished; round++) begin
      for (int index = 0; index < EXCHANGES; index++) order[index] = index;
      order.shuffle();
      for (int index = 0; index < EXCHANGES; index++) begin
        logic [31:0] data_ro;
        logic [31:0] burst_len;
        int exchange;
        exchange = order[index];
        data_ro = $urandom;
        burst_len = 32'($urandom_range(16384, 1));
        build_xfer_rdy(SHAPE_DF_CTL[(index + round) % SHAPES], {8'($urandom), exchange_number[exchange]},
                       16'($urandom), data_ro, burst_len);
        expect_read(exchange, data_ro, burst_len);
        send_frame(3'($urandom));
        repeat ($urandom_range(3)) @(negedge fc_clk);
      end
      wait_packets(expected_count);
      for (int index = 0; index < EXCHANGES; index++) send_word({4'd4, 1'b0, QP, 116'd0});
      repeat (20) @(negedge dsc_clk);
    end

    repeat (200) @(negedge clk_f);
    if (packets_seen != expected_count) fail($sformatf("%0d packets for %0d READs", packets_seen, expected_count));
    $display("XFER_RDY frames %0d, with a beat after DATA_RO and BURST_LEN %0d, READ Requests checked %0d",
             frames_sent, frames_split, packets_seen);
    if (frames_split == 0) fail("no XFER_RDY had a beat after its transfer fields");
    finish();
  end

endmodule
