`timescale 1ns/1ps

module fcib_tb_ib_check #(
  parameter int MAX_LINES = 8192,
  parameter int MAX_PACKETS = 1024,
  parameter int MAX_STREAMS = 256
) (
  input  logic         clk_f,
  input  int           cycle,
  input  logic         armed,
  input  logic         ib_valid,
  input  logic         ib_sop,
  input  logic         ib_eop,
  input  logic [4:0]   ib_bytes,
  input  logic [255:0] ib_data,
  input  logic         ib_up,
  output int           matched_upto,
  input  int           cut_upto,
  input  int           cut_seq,
  input  int           count_stream,
  output int           count_value,
  input  int           header_count,
  input  logic [31:0]  header_pairs [0:2],
  input  int           clear_seq,
  output int           packets_out,
  output int           read_seen,
  output logic [6:0]   read_seen_qp [0:255],
  input  int           workload_warm,
  input  int           workload_frames,
  input  int           workload_seq,
  input  int           order_first,
  input  int           order_count,
  input  int           order_seq,
  output real          workload_cycles,
  output logic         workload_done,
  output int           errors
);

  localparam int MAX_BYTES = 4352;

  logic [255:0] lines [0:MAX_LINES-1];
  logic [63:0] packet_table [0:MAX_PACKETS-1];
  logic [31:0] stream_table [0:MAX_STREAMS-1];
  logic [31:0] sizes [0:5];
  string test;

  int packet_total;
  int stream_total;
  int stream_of [int];
  int stream_head [0:MAX_STREAMS-1];
  int stream_pos [0:MAX_STREAMS-1];
  int next_same [0:MAX_PACKETS-1];
  logic [1:0] state [0:MAX_PACKETS-1];
  logic [31:0] crc_table [0:255];

  logic [7:0] rx [0:MAX_BYTES-1];
  int rx_beats;
  logic in_packet;
  logic up_seen;
  int cut_done;
  int clear_done;
  int workload_done_seq;
  int workload_eops;
  int workload_start;
  logic workload_active;
  int reported;

  // round robin over QP numbers among the packets of a window
  int order_done;
  int order_left [0:127];
  int order_previous;
  int order_leader;
  logic order_leading;

  assign count_value = stream_pos[count_stream];

  initial begin
    int tail [0:MAX_STREAMS-1];
    int stream;
    logic [31:0] value;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    $readmemh($sformatf("tests/cases/%s/sizes.hex", test), sizes);
    $readmemh($sformatf("tests/cases/%s/packets.hex", test), lines);
    $readmemh($sformatf("tests/cases/%s/packet_table.hex", test), packet_table);
    $readmemh($sformatf("tests/cases/%s/streams.hex", test), stream_table);
    packet_total = int'(sizes[3]);
    stream_total = int'(sizes[4]);
    for (int s = 0; s < MAX_STREAMS; s++) begin
      stream_head[s] = -1;
      stream_pos[s] = 0;
      tail[s] = -1;
    end
    for (int s = 0; s < stream_total; s++) begin
      stream_of[int'(stream_table[s][23:0])] = s;
    end
    for (int p = 0; p < packet_total; p++) begin
      stream = int'(packet_table[p][55:48]);
      next_same[p] = -1;
      state[p] = 2'd0;
      if (tail[stream] < 0) stream_head[stream] = p;
      else next_same[tail[stream]] = p;
      tail[stream] = p;
    end

    for (int index = 0; index < 256; index++) begin
      value = 32'(index);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
      end
      crc_table[index] = value;
    end

    matched_upto = 0;
    rx_beats = 0;
    in_packet = 1'b0;
    up_seen = 1'b0;
    cut_done = 0;
    clear_done = 0;
    packets_out = 0;
    read_seen = 0;
    for (int index = 0; index < 256; index++) read_seen_qp[index] = '0;
    workload_done_seq = 0;
    workload_eops = 0;
    workload_start = 0;
    workload_active = 1'b0;
    workload_cycles = 0.0;
    workload_done = 1'b0;
    reported = 0;
    order_done = 0;
    order_previous = -1;
    order_leader = -1;
    order_leading = 1'b0;
    for (int index = 0; index < 128; index++) order_left[index] = 0;
    errors = 0;
  end

  task automatic fail(string message);
    errors++;
    if (reported < 20) $display("ERROR %0.1f ns cycle %0d ib: %s", $realtime, cycle, message);
    reported++;
  endtask

  function automatic logic [31:0] icrc(int length);
    logic [31:0] crc;
    logic [7:0] data;
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < length; index++) begin
      data = rx[index];
      if (index == 0) data = 8'hF0;
      if (index == 12) data = 8'hFF;
      crc = (crc >> 8) ^ crc_table[(crc[7:0] ^ data)];
    end
    return ~crc;
  endfunction

  function automatic logic [7:0] expected_byte(int packet, int index);
    logic [255:0] line;
    line = lines[int'(packet_table[packet][31:0]) + index / 32];
    return line[8 * (index % 32) +: 8];
  endfunction

  task automatic advance_upto();
    while ((matched_upto < packet_total) && (state[matched_upto] != 2'd0)) matched_upto++;
  endtask

  function automatic int qp_of(int stream);
    return int'(stream_table[stream][30:24]);
  endfunction

  // after the leading run of the first QP, which the engine had queued before the
  // others arrived, each packet goes to the next QP up that still has packets due
  task automatic check_order(int stream);
    int qp;
    int wanted;
    qp = qp_of(stream);
    if (order_previous < 0) begin
      order_leader = qp;
      order_leading = 1'b1;
    end else if (!(order_leading && qp == order_leader)) begin
      order_leading = 1'b0;
      wanted = order_previous;
      for (int step = 1; step <= 128; step++) begin
        wanted = (order_previous + step) % 128;
        if (order_left[wanted] > 0) break;
      end
      if (qp != wanted) fail($sformatf("QP %0d served after QP %0d, round robin gives QP %0d", qp, order_previous, wanted));
    end
    order_left[qp]--;
    order_previous = qp;
  endtask

  task automatic check_packet(int length);
    int stream;
    int packet;
    int dqpn;
    int pkt_len;
    int expected_length;
    logic [31:0] crc;
    logic [31:0] pair;
    logic loose;
    logic allowed;
    logic [7:0] wanted;

    if (length < 24) begin
      fail($sformatf("packet of %0d bytes", length));
      return;
    end
    pkt_len = int'({rx[4][2:0], rx[5]});
    if (pkt_len * 4 != length) fail($sformatf("PktLen %0d for %0d bytes", pkt_len, length));
    crc = icrc(length - 4);
    if (crc != {rx[length-1], rx[length-2], rx[length-3], rx[length-4]}) begin
      fail($sformatf("ICRC %08x, computed %08x", {rx[length-1], rx[length-2], rx[length-3],
                                                   rx[length-4]}, crc));
    end

    dqpn = int'({rx[13], rx[14], rx[15]});
    if (!stream_of.exists(dqpn)) begin
      fail($sformatf("packet to unknown DestQP %06x", dqpn));
      return;
    end
    stream = stream_of[dqpn];
    packet = stream_head[stream];
    if (packet < 0) begin
      fail($sformatf("unexpected packet to DestQP %06x, PSN %06x", dqpn, {rx[17], rx[18], rx[19]}));
      return;
    end

    loose = header_count > 1;
    if (loose) begin
      pair = {rx[6], rx[7], rx[10], rx[11]};
      allowed = 1'b0;
      for (int index = 0; index < header_count; index++) begin
        if (header_pairs[index] == pair) allowed = 1'b1;
      end
      if (!allowed) fail($sformatf("SLID and P_Key %08x outside the allowed set", pair));
    end

    expected_length = int'(packet_table[packet][44:32]);
    if (expected_length != length) begin
      fail($sformatf("DestQP %06x expected packet %0d: %0d bytes, seen %0d", dqpn, packet,
                     expected_length, length));
    end else begin
      for (int index = 0; index < length; index++) begin
        if (loose && (index == 6 || index == 7 || index == 10 || index == 11 || index >= length - 4))
          continue;
        wanted = expected_byte(packet, index);
        if (wanted != rx[index]) begin
          fail($sformatf("DestQP %06x expected packet %0d: byte %0d is %02x, expected %02x",
                         dqpn, packet, index, rx[index], wanted));
          break;
        end
      end
    end

    if (packet >= order_first && packet < order_first + order_count) check_order(stream);

    state[packet] = 2'd1;
    stream_head[stream] = next_same[packet];
    stream_pos[stream]++;
    advance_upto();
    if (rx[8] == 8'h0C) begin
      read_seen_qp[read_seen % 256] = 7'(stream_table[stream][30:24]);
      read_seen++;
    end
  endtask

  always @(negedge clk_f) begin
    int length;

    if (cut_seq != cut_done) begin
      cut_done = cut_seq;
      for (int p = 0; p < cut_upto; p++) begin
        if (state[p] == 2'd0) state[p] = 2'd2;
      end
      for (int s = 0; s < stream_total; s++) begin
        while ((stream_head[s] >= 0) && (state[stream_head[s]] != 2'd0)) begin
          stream_head[s] = next_same[stream_head[s]];
          stream_pos[s]++;
        end
      end
      advance_upto();
    end
    if (clear_seq != clear_done) begin
      clear_done = clear_seq;
      packets_out = 0;
    end
    if (order_seq != order_done) begin
      order_done = order_seq;
      for (int index = 0; index < 128; index++) order_left[index] = 0;
      for (int p = order_first; p < order_first + order_count && p < packet_total; p++) begin
        order_left[qp_of(int'(packet_table[p][55:48]))]++;
      end
      order_previous = -1;
    end
    if (workload_seq != workload_done_seq) begin
      workload_done_seq = workload_seq;
      workload_active = 1'b1;
      workload_eops = 0;
    end

    // a packet cut by reset is dropped with ib_up
    if (up_seen && !ib_up) in_packet = 1'b0;
    up_seen = ib_up;

    if (armed && ib_up && ib_valid) begin
      if (ib_sop) begin
        in_packet = 1'b1;
        rx_beats = 0;
      end
      if (in_packet) begin
        if (rx_beats * 32 + 32 <= MAX_BYTES) begin
          for (int index = 0; index < 32; index++) rx[rx_beats * 32 + index] = ib_data[8*index +: 8];
        end
        rx_beats++;
        if (!ib_eop && (ib_bytes != 5'd0)) fail($sformatf("ib_bytes %0d on a beat before ib_eop", ib_bytes));
        if (ib_eop) begin
          in_packet = 1'b0;
          length = (rx_beats - 1) * 32 + ((ib_bytes == 5'd0) ? 32 : int'(ib_bytes));
          if (rx_beats * 32 > MAX_BYTES) fail($sformatf("packet of %0d beats", rx_beats));
          else check_packet(length);
          packets_out++;
          if (workload_active) begin
            workload_eops++;
            if (workload_eops == workload_warm) workload_start = cycle;
            if (workload_eops == workload_warm + workload_frames) begin
              workload_cycles = real'(cycle - workload_start) / real'(workload_frames);
              workload_done = 1'b1;
              workload_active = 1'b0;
            end
          end
        end
      end
    end
  end

endmodule
