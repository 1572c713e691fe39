module fcib_pktbld
  import fcib_pkg::*;
(
  input  logic clk_f,
  input  logic scan_en,
  input  logic test_mode,
  input  logic rst_f,
  input  logic [1:0] q_phase,
  input  logic [15:0] cfg_slid,
  input  logic [15:0] cfg_pkey,

  input  logic job_valid,
  output logic job_ready,
  input  logic [2:0] job_kind,
  input  logic [6:0] job_page,
  input  logic [11:0] job_bytes,
  input  logic [23:0] job_psn,
  input  logic [11:0] job_count,
  input  logic [2:0] job_mtu,
  input  logic [15:0] job_dlid,
  input  logic [23:0] job_dqpn,
  input  logic [3:0] job_sl,
  input  logic [63:0] job_va,
  input  logic [31:0] job_rkey,
  input  logic [31:0] job_dma_len,
  input  logic [6:0] job_qp,
  input  logic [127:0] job_word,

  output logic rq_valid,
  input  logic rq_ready,
  output logic [6:0] rq_page,
  output logic [11:0] rq_bytes,
  output logic rq_drop,

  input  logic rd_valid,
  output logic rd_ready,
  input  logic [255:0] rd_data,
  input  logic rd_last,

  output logic pdsc_valid,
  input  logic pdsc_ready,
  output logic [127:0] pdsc_data,
  output logic pdsc_last,

  output logic pb_valid,
  input  logic pb_ready,
  output logic [255:0] pb_data,
  output logic pb_sop,
  output logic pb_eop,
  output logic [4:0] pb_bytes
);

  localparam int PAYLOAD_DEPTH = 2;
  localparam int BEAT_SLICES = 9;

  // first byte of slice s when a register's bytes are shared as evenly as
  // possible among its gate's slices
  function automatic int slice_byte(input int bytes, input int slices, input int s);
    return s * (bytes / slices) + (s < bytes % slices ? s : bytes % slices);
  endfunction

  logic q_edge;
  logic q_change;
  logic advance;

  // job_ready and the descriptor words change only at the end of a cycle
  // with q_phase 0, never on a clk_q edge. in simulation clk_q follows clk_f
  // by a delta cycle and would take such a change one edge early.
  assign q_edge = q_phase == 2'd3;
  assign q_change = q_phase == 2'd0;

  // job slot, filled at clk_q edges

  logic job_take;
  logic next_valid;
  logic next_move;
  logic [2:0] next_kind;
  logic [11:0] next_bytes;
  logic [23:0] next_psn;
  logic [2:0] next_mtu;
  logic [15:0] next_dlid;
  logic [23:0] next_dqpn;
  logic [3:0] next_sl;
  logic [63:0] next_va;
  logic [31:0] next_rkey;
  logic [31:0] next_dma_len;
  logic [127:0] next_word;
  logic next_kept;

  assign job_take = q_edge & job_valid & job_ready;
  assign next_kept = next_valid & ~next_move;

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      next_valid <= 1'b0;
      job_ready <= 1'b0;
      rq_valid <= 1'b0;
    end else begin
      next_valid <= job_take | next_kept;
      if (q_change) begin
        job_ready <= ~next_kept;
      end
      if (job_take) begin
        rq_valid <= job_kind != JOB_READ && job_bytes != '0;
      end else if (rq_ready) begin
        rq_valid <= 1'b0;
      end
    end
  end

  job_ready_held: assert property (@(posedge clk_f) disable iff (rst_f || test_mode || scan_en) $past(q_phase) != 2'd3 || job_ready === $past(job_ready));

  // a job of no bytes has no pages to read or free
  // The slot keeps its hold mux. Its load enable needs job_valid, a clk_q
  // register, and a gate's enable may come from clk_f registers only.
  always_ff @(posedge clk_f) begin
    if (job_take) begin
      next_kind <= job_kind;
      next_bytes <= job_bytes;
      next_psn <= job_psn;
      next_mtu <= job_mtu;
      next_dlid <= job_dlid;
      next_dqpn <= job_dqpn;
      next_sl <= job_sl;
      next_va <= job_va;
      next_rkey <= job_rkey;
      next_dma_len <= job_dma_len;
      next_word <= job_word;
      rq_page <= job_page;
      rq_drop <= job_kind == JOB_DROP;
    end
  end

  assign rq_bytes = next_bytes;

  // current job, cut into packets

  logic [12:0] next_mtu_bytes;
  logic cur_valid;
  logic cur_done;
  logic [2:0] cur_kind;
  logic [11:0] cur_rem;
  logic [23:0] cur_psn;
  logic [4:0] cur_mtu_pages;
  logic [12:0] cur_mtu_bytes;
  logic cur_first;
  logic cur_last;
  logic [15:0] cur_dlid;
  logic [23:0] cur_dqpn;
  logic [3:0] cur_sl;
  logic [63:0] cur_va;
  logic [31:0] cur_rkey;
  logic [31:0] cur_dma_len;
  logic [127:0] cur_word;
  logic cut_ready;
  logic pkt_load;
  logic pkt_free;
  logic copy_done;
  logic send_busy;

  always_comb begin
    case (next_mtu)
      3'd1: next_mtu_bytes = 13'd256;
      3'd2: next_mtu_bytes = 13'd512;
      3'd3: next_mtu_bytes = 13'd1024;
      3'd4: next_mtu_bytes = 13'd2048;
      default: next_mtu_bytes = 13'd4096;
    endcase
  end

  assign cur_mtu_bytes = {cur_mtu_pages, 8'd0};

  assign next_move = next_valid & ~rq_valid & (~cur_valid | cur_done);

  assign cut_ready = cur_valid
    & (cur_kind == JOB_WRITE || cur_kind == JOB_READ || (cur_kind == JOB_SEND && !send_busy));
  assign pkt_load = cut_ready & pkt_free;

  assign cur_done = cur_valid
    & ((pkt_load & cur_last) | (cur_kind == JOB_DROP) | copy_done);

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      cur_valid <= 1'b0;
    end else begin
      cur_valid <= next_move | (cur_valid & ~cur_done);
    end
  end

  // job fields
  logic [9:0] gclk_cur_job;

  fcib_cg #(.SLICES(10)) u_cg_cur_job (.clk(clk_f), .en(next_move), .se(scan_en), .gclk(gclk_cur_job));

  for (genvar s = 0; s < 4; s++) begin : g_cur_word
    always_ff @(posedge gclk_cur_job[s]) begin
      cur_word[32*s +: 32] <= next_word[32*s +: 32];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_cur_va
    always_ff @(posedge gclk_cur_job[4 + s]) begin
      cur_va[32*s +: 32] <= next_va[32*s +: 32];
    end
  end

  always_ff @(posedge gclk_cur_job[6]) begin
    cur_rkey <= next_rkey;
  end

  always_ff @(posedge gclk_cur_job[7]) begin
    cur_dma_len <= next_dma_len;
  end

  always_ff @(posedge gclk_cur_job[8]) begin
    cur_dqpn <= next_dqpn;
  end

  always_ff @(posedge gclk_cur_job[9]) begin
    cur_kind <= next_kind;
    cur_mtu_pages <= next_mtu_bytes[12:8];
    cur_sl <= next_sl;
    cur_dlid <= next_dlid;
  end

  // packet steps
  logic [1:0] gclk_cur_step;

  fcib_cg #(.SLICES(2)) u_cg_cur_step (.clk(clk_f), .en(next_move | pkt_load), .se(scan_en), .gclk(gclk_cur_step));

  // a READ request carries no payload, so its remainder is 0
  always_ff @(posedge gclk_cur_step[0]) begin
    if (next_move) begin
      cur_rem <= next_kind == JOB_READ ? '0 : next_bytes;
      cur_first <= 1'b1;
      cur_last <= next_kind != JOB_WRITE || {1'b0, next_bytes} <= next_mtu_bytes;
    end else begin
      cur_rem <= cur_rem - cur_mtu_bytes[11:0];
      cur_first <= 1'b0;
      cur_last <= 14'(cur_rem) <= 14'(cur_mtu_bytes) << 1;
    end
  end

  always_ff @(posedge gclk_cur_step[1]) begin
    cur_psn <= next_move ? next_psn : cur_psn + 24'd1;
  end

  // packet shape

  logic cut_long;
  logic [12:0] cut_payload;
  logic [12:0] cut_padded;
  logic [12:0] cut_total;
  logic [12:0] cut_beats;
  logic [12:0] cut_data_end;
  logic [3:0] cut_opcode;

  assign cut_long = (cur_kind == JOB_WRITE && cur_first) || cur_kind == JOB_READ;
  assign cut_payload = cur_last ? {1'b0, cur_rem} : cur_mtu_bytes;
  assign cut_padded = (cut_payload + 13'd3) & ~13'd3;
  assign cut_total = cut_padded + (cut_long ? 13'd40 : 13'd24);
  assign cut_beats = (cut_padded + (cut_long ? 13'd71 : 13'd55)) >> 5;
  assign cut_data_end = cut_payload + (cut_long ? 13'd36 : 13'd20);

  always_comb begin
    case (cur_kind)
      JOB_READ: cut_opcode = OP_READ_REQUEST[3:0];
      JOB_SEND: cut_opcode = OP_SEND_ONLY[3:0];
      default: begin
        if (cur_first && cur_last) begin
          cut_opcode = OP_WRITE_ONLY[3:0];
        end else if (cur_first) begin
          cut_opcode = OP_WRITE_FIRST[3:0];
        end else if (cur_last) begin
          cut_opcode = OP_WRITE_LAST[3:0];
        end else begin
          cut_opcode = OP_WRITE_MIDDLE[3:0];
        end
      end
    endcase
  end

  // packet record, waiting for the aligner

  logic pkt_valid;
  logic pkt_taken;
  logic pkt_long;
  logic [7:0] pkt_beats;
  logic [7:0] pkt_pay_beats;
  logic pkt_take_first;
  logic [4:1] pkt_end_bytes;
  logic pkt_send;
  logic [3:0] pkt_sl;
  logic [15:0] pkt_dlid;
  logic [10:0] pkt_length;
  logic [15:0] pkt_slid;
  logic [3:0] pkt_opcode;
  logic [1:0] pkt_pad;
  logic [15:0] pkt_pkey;
  logic [23:0] pkt_dqpn;
  logic pkt_ack;
  logic [23:0] pkt_psn;
  logic [63:0] pkt_va;
  logic [31:0] pkt_rkey;
  logic [31:0] pkt_dma_len;

  // refilled a cycle after the aligner takes it, which keeps the stall out of the cutter
  assign pkt_free = ~pkt_valid;

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      pkt_valid <= 1'b0;
    end else begin
      pkt_valid <= pkt_load | (pkt_valid & ~pkt_taken);
    end
  end

  logic [8:0] gclk_pkt;

  fcib_cg #(.SLICES(9)) u_cg_pkt (.clk(clk_f), .en(pkt_load), .se(scan_en), .gclk(gclk_pkt));

  for (genvar s = 0; s < 2; s++) begin : g_pkt_va
    always_ff @(posedge gclk_pkt[s]) begin
      pkt_va[32*s +: 32] <= cur_va[32*s +: 32];
    end
  end

  always_ff @(posedge gclk_pkt[2]) begin
    pkt_rkey <= cur_rkey;
  end

  always_ff @(posedge gclk_pkt[3]) begin
    pkt_dma_len <= cur_dma_len;
  end

  always_ff @(posedge gclk_pkt[4]) begin
    pkt_psn <= cur_psn;
    pkt_ack <= cur_last;
    pkt_opcode <= cut_opcode;
    pkt_pad <= 2'(cut_padded - cut_payload);
  end

  always_ff @(posedge gclk_pkt[5]) begin
    pkt_dqpn <= cur_dqpn;
    pkt_sl <= cur_sl;
  end

  always_ff @(posedge gclk_pkt[6]) begin
    pkt_slid <= cfg_slid;
    pkt_pkey <= cfg_pkey;
  end

  always_ff @(posedge gclk_pkt[7]) begin
    pkt_dlid <= cur_dlid;
    pkt_length <= cut_total[12:2];
  end

  always_ff @(posedge gclk_pkt[8]) begin
    pkt_long <= cut_long;
    pkt_beats <= cut_beats[7:0];
    pkt_pay_beats <= 8'((cut_payload + 13'd31) >> 5);
    pkt_take_first <= !cut_long && cut_payload != '0;
    pkt_end_bytes <= cut_data_end[4:1];
    pkt_send <= cur_kind == JOB_SEND;
  end

  // LRH, BTH and RETH, byte 0 first
  logic [35:0][7:0] header;

  assign header[0] = 8'h00;
  assign header[1] = {pkt_sl, 4'h2};
  assign header[2] = pkt_dlid[15:8];
  assign header[3] = pkt_dlid[7:0];
  assign header[4] = {5'b0, pkt_length[10:8]};
  assign header[5] = pkt_length[7:0];
  assign header[6] = pkt_slid[15:8];
  assign header[7] = pkt_slid[7:0];
  assign header[8] = {4'h0, pkt_opcode};
  assign header[9] = {2'b00, pkt_pad, 4'h0};
  assign header[10] = pkt_pkey[15:8];
  assign header[11] = pkt_pkey[7:0];
  assign header[12] = 8'h00;
  assign header[13] = pkt_dqpn[23:16];
  assign header[14] = pkt_dqpn[15:8];
  assign header[15] = pkt_dqpn[7:0];
  assign header[16] = {pkt_ack, 7'b0};
  assign header[17] = pkt_psn[23:16];
  assign header[18] = pkt_psn[15:8];
  assign header[19] = pkt_psn[7:0];
  assign header[20] = pkt_va[63:56];
  assign header[21] = pkt_va[55:48];
  assign header[22] = pkt_va[47:40];
  assign header[23] = pkt_va[39:32];
  assign header[24] = pkt_va[31:24];
  assign header[25] = pkt_va[23:16];
  assign header[26] = pkt_va[15:8];
  assign header[27] = pkt_va[7:0];
  assign header[28] = pkt_rkey[31:24];
  assign header[29] = pkt_rkey[23:16];
  assign header[30] = pkt_rkey[15:8];
  assign header[31] = pkt_rkey[7:0];
  assign header[32] = pkt_dma_len[31:24];
  assign header[33] = pkt_dma_len[23:16];
  assign header[34] = pkt_dma_len[15:8];
  assign header[35] = pkt_dma_len[7:0];

  // payload beats from staging

  logic payload_pop;
  logic [PAYLOAD_DEPTH-1:0] payload_valid;
  logic [PAYLOAD_DEPTH-1:0][255:0] payload_data;
  logic [31:0][7:0] head;

  fcib_pkt_fifo #(
    .WIDTH(256),
    .DEPTH(PAYLOAD_DEPTH)
  ) u_payload (
    .clk_f(clk_f),
    .scan_en(scan_en),
    .rst_f(rst_f),
    .in_valid(rd_valid),
    .in_ready(rd_ready),
    .in_data(rd_data),
    .pop(payload_pop),
    .entry_valid(payload_valid),
    .entry_data(payload_data)
  );

  assign head = payload_data[0];

  // aligner: rotator 2 moves the payload behind a 20 or 36 byte header,
  // so each beat joins the end of one payload beat to the start of the next

  logic align_active;
  logic [7:0] align_left;
  logic [7:0] align_pay;
  logic align_long;
  logic [4:0] align_end_bytes;
  logic [2:0] align_eop_words;
  logic align_send;
  logic [19:0][7:0] align_tail;

  logic start;
  logic need;
  logic emit;
  logic fire;
  logic [7:0] left;
  logic eop;
  logic penult;
  logic [4:0] end_bytes;
  logic [2:0] eop_words;
  logic [2:0] end_word;
  logic end_early;
  logic [31:0] end_mask;
  logic [31:0] mask;
  logic [31:0][7:0] first_beat;
  logic [31:0][7:0] joined_beat;
  logic [31:0][7:0] raw_beat;
  logic [255:0] beat;
  logic copy_pop;

  assign start = ~align_active & pkt_valid;
  assign need = align_active ? align_pay != '0 : pkt_take_first;
  assign emit = (align_active | pkt_valid) & (~need | payload_valid[0]);
  assign fire = emit & advance;
  assign pkt_taken = fire & start;
  assign payload_pop = (fire & need) | copy_pop;

  assign left = align_active ? align_left : pkt_beats;
  assign end_bytes = align_active ? align_end_bytes : {pkt_end_bytes, pkt_pad[0]};
  assign eop_words = align_active ? align_eop_words : pkt_length[2:0];
  assign end_word = eop_words - 3'd1;
  assign eop = left == 8'd1;
  assign penult = left == 8'd2;

  // an ICRC at byte 0 of the last beat leaves the data in the beat before
  assign end_early = eop_words == 3'd1;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      end_mask[index] = end_bytes == '0 || index < end_bytes;
    end
  end

  always_comb begin
    if (eop) begin
      mask = end_early ? '0 : end_mask;
    end else if (penult && end_early) begin
      mask = end_mask;
    end else begin
      mask = '1;
    end
  end

  assign first_beat = pkt_long ? header[31:0] : {head[11:0], header[19:0]};
  assign joined_beat = align_long ? {head[27:0], align_tail[19:16]} : {head[11:0], align_tail};
  assign raw_beat = align_active ? joined_beat : first_beat;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      beat[8 * index +: 8] = raw_beat[index] & {8{mask[index]}};
    end
  end

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      align_active <= 1'b0;
    end else if (fire) begin
      align_active <= left != 8'd1;
    end
  end

  logic gclk_align_count;
  logic gclk_align_shape;

  fcib_cg u_cg_align_count (.clk(clk_f), .en(fire), .se(scan_en), .gclk(gclk_align_count));
  fcib_cg u_cg_align_shape (.clk(clk_f), .en(fire & start), .se(scan_en), .gclk(gclk_align_shape));

  always_ff @(posedge gclk_align_count) begin
    align_left <= left - 8'd1;
    align_pay <= start ? pkt_pay_beats - 8'(pkt_take_first) : align_pay - 8'(need);
  end

  always_ff @(posedge gclk_align_shape) begin
    align_long <= pkt_long;
    align_end_bytes <= {pkt_end_bytes, pkt_pad[0]};
    align_eop_words <= pkt_length[2:0];
    align_send <= pkt_send;
  end

  // only bytes 12 to 31 of a source beat reach the next output beat
  logic tail_header;
  logic [19:0][7:0] tail_next;
  logic [4:0] gclk_align_tail;

  assign tail_header = start & pkt_long;
  assign tail_next = tail_header ? header[35:16] : head[31:12];

  fcib_cg #(.SLICES(5)) u_cg_align_tail (.clk(clk_f), .en(fire & (tail_header | need)), .se(scan_en), .gclk(gclk_align_tail));

  for (genvar s = 0; s < 5; s++) begin : g_align_tail
    always_ff @(posedge gclk_align_tail[s]) begin
      align_tail[4*s +: 4] <= tail_next[4*s +: 4];
    end
  end

  // stage 1: aligned beat

  logic beat1_valid;
  logic [255:0] beat1_data;
  logic beat1_sop;
  logic beat1_eop;
  logic [2:0] beat1_end_word;
  logic beat1_hashed;
  logic beat1_send;

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      beat1_valid <= 1'b0;
    end else if (advance) begin
      beat1_valid <= emit;
    end
  end

  // the flags of each beat stage ride in its last slice, which holds the
  // fewest data bits
  logic [BEAT_SLICES-1:0] gclk_beat1;

  fcib_cg #(.SLICES(BEAT_SLICES)) u_cg_beat1 (.clk(clk_f), .en(fire), .se(scan_en), .gclk(gclk_beat1));

  for (genvar s = 0; s < BEAT_SLICES; s++) begin : g_beat1
    localparam int FIRST = 8 * slice_byte(32, BEAT_SLICES, s);
    localparam int LAST = 8 * slice_byte(32, BEAT_SLICES, s + 1) - 1;

    always_ff @(posedge gclk_beat1[s]) begin
      beat1_data[LAST:FIRST] <= beat[LAST:FIRST];
    end
  end

  always_ff @(posedge gclk_beat1[BEAT_SLICES-1]) begin
    beat1_sop <= start;
    beat1_eop <= eop;
    beat1_end_word <= end_word;
    beat1_hashed <= ~(eop & end_early);
    beat1_send <= align_active ? align_send : pkt_send;
  end

  // stages 2 and 3: ICRC data term, then state

  logic beat2_valid;
  logic [255:0] beat2_data;
  logic beat2_sop;
  logic beat2_eop;
  logic [2:0] beat2_end_word;
  logic beat2_hashed;
  logic beat2_send;
  logic beat3_valid;
  logic [255:0] beat3_data;
  logic beat3_eop;
  logic beat3_sop;
  logic [2:0] beat3_end_word;
  logic beat3_send;
  logic [31:0] icrc;

  fcib_icrc u_icrc (
    .clk_f(clk_f),
    .scan_en(scan_en),
    .load(advance),
    .data(beat1_data),
    .update(advance & beat2_valid & beat2_hashed),
    .start(beat2_sop),
    .end_word(beat3_end_word),
    .icrc(icrc)
  );

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      beat2_valid <= 1'b0;
      beat3_valid <= 1'b0;
    end else if (advance) begin
      beat2_valid <= beat1_valid;
      beat3_valid <= beat2_valid;
    end
  end

  logic [BEAT_SLICES-1:0] gclk_beat2;
  logic [BEAT_SLICES-1:0] gclk_beat3;

  fcib_cg #(.SLICES(BEAT_SLICES)) u_cg_beat2 (.clk(clk_f), .en(advance), .se(scan_en), .gclk(gclk_beat2));
  fcib_cg #(.SLICES(BEAT_SLICES)) u_cg_beat3 (.clk(clk_f), .en(advance), .se(scan_en), .gclk(gclk_beat3));

  for (genvar s = 0; s < BEAT_SLICES; s++) begin : g_beat23
    localparam int FIRST = 8 * slice_byte(32, BEAT_SLICES, s);
    localparam int LAST = 8 * slice_byte(32, BEAT_SLICES, s + 1) - 1;

    always_ff @(posedge gclk_beat2[s]) begin
      beat2_data[LAST:FIRST] <= beat1_data[LAST:FIRST];
    end

    always_ff @(posedge gclk_beat3[s]) begin
      beat3_data[LAST:FIRST] <= beat2_data[LAST:FIRST];
    end
  end

  always_ff @(posedge gclk_beat2[BEAT_SLICES-1]) begin
    beat2_sop <= beat1_sop;
    beat2_eop <= beat1_eop;
    beat2_end_word <= beat1_end_word;
    beat2_hashed <= beat1_hashed;
    beat2_send <= beat1_send;
  end

  always_ff @(posedge gclk_beat3[BEAT_SLICES-1]) begin
    beat3_sop <= beat2_sop;
    beat3_eop <= beat2_eop;
    beat3_end_word <= beat2_end_word;
    beat3_send <= beat2_send;
  end

  // packet beat out, ICRC in place

  logic pb_send;
  logic [2:0] pb_words;
  logic [7:0][31:0] closed_beat;
  logic [255:0] pb_next;

  assign advance = ~pb_valid | pb_ready;

  // packets are whole words
  assign pb_bytes = {pb_words, 2'b00};

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      if (beat3_eop && beat3_end_word == 3'(index)) begin
        closed_beat[index] = icrc;
      end else begin
        closed_beat[index] = beat3_data[32 * index +: 32];
      end
    end
  end

  assign pb_next = closed_beat;

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      pb_valid <= 1'b0;
    end else if (advance) begin
      pb_valid <= beat3_valid;
    end
  end

  logic [BEAT_SLICES-1:0] gclk_pb;

  fcib_cg #(.SLICES(BEAT_SLICES)) u_cg_pb (.clk(clk_f), .en(advance), .se(scan_en), .gclk(gclk_pb));

  for (genvar s = 0; s < BEAT_SLICES; s++) begin : g_pb
    localparam int FIRST = 8 * slice_byte(32, BEAT_SLICES, s);
    localparam int LAST = 8 * slice_byte(32, BEAT_SLICES, s + 1) - 1;

    always_ff @(posedge gclk_pb[s]) begin
      pb_data[LAST:FIRST] <= pb_next[LAST:FIRST];
    end
  end

  always_ff @(posedge gclk_pb[BEAT_SLICES-1]) begin
    pb_sop <= beat3_sop;
    pb_eop <= beat3_eop;
    pb_words <= beat3_eop ? beat3_end_word + 3'd1 : 3'd0;
    pb_send <= beat3_send;
  end

  // SEND_DONE after the packet is handed on, FRAME_OUT words of a COPY

  logic send_handed;
  logic send_pending;
  logic [127:0] send_word;
  logic pdsc_taken;
  logic pdsc_free;
  logic copy_go;
  logic copy_head_sent;
  logic copy_upper;
  logic [8:0] copy_words;
  logic copy_last;
  logic [15:0] copy_mask;
  logic [127:0] copy_half;
  logic copy_load;

  assign send_handed = pb_valid & pb_ready & pb_eop & pb_send;
  assign pdsc_free = ~pdsc_valid | pdsc_taken;

  // a COPY reads the payload stream only after the packets ahead of it
  assign copy_go = cur_valid & cur_kind == JOB_COPY & ~align_active & ~pkt_valid & ~send_busy;
  assign copy_load = q_change & pdsc_free & copy_go & (~copy_head_sent | payload_valid[0]);
  assign copy_last = copy_head_sent ? copy_words == 9'd1 : copy_words == '0;
  assign copy_done = copy_load & copy_last;
  assign copy_pop = copy_load & copy_head_sent & (copy_upper | copy_last);

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      copy_mask[index] = !copy_last || cur_rem[3:0] == '0 || index < cur_rem[3:0];
    end
  end

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      copy_half[8 * index +: 8] = (copy_upper ? head[16 + index] : head[index]) & {8{copy_mask[index]}};
    end
  end

  always_ff @(posedge clk_f) begin
    if (next_move) begin
      copy_head_sent <= 1'b0;
    end else if (copy_load) begin
      copy_head_sent <= 1'b1;
    end
  end

  logic gclk_copy_count;

  fcib_cg u_cg_copy_count (.clk(clk_f), .en(next_move | (copy_load & copy_head_sent)), .se(scan_en), .gclk(gclk_copy_count));

  always_ff @(posedge gclk_copy_count) begin
    if (next_move) begin
      copy_upper <= 1'b0;
      copy_words <= 9'((next_bytes + 12'd15) >> 4);
    end else begin
      copy_upper <= ~copy_upper;
      copy_words <= copy_words - 9'd1;
    end
  end

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      send_busy <= 1'b0;
      send_pending <= 1'b0;
      pdsc_taken <= 1'b0;
      pdsc_valid <= 1'b0;
    end else begin
      if (pkt_load && cur_kind == JOB_SEND) begin
        send_busy <= 1'b1;
      end else if (q_change && pdsc_free && send_pending) begin
        send_busy <= 1'b0;
      end
      if (send_handed) begin
        send_pending <= 1'b1;
      end else if (q_change && pdsc_free) begin
        send_pending <= 1'b0;
      end
      pdsc_taken <= q_edge & pdsc_valid & pdsc_ready;
      if (q_change && pdsc_free) begin
        pdsc_valid <= send_pending | copy_load;
      end
    end
  end

  logic [3:0] gclk_send_word;

  fcib_cg #(.SLICES(4)) u_cg_send_word (.clk(clk_f), .en(pkt_load & cur_kind == JOB_SEND), .se(scan_en), .gclk(gclk_send_word));

  for (genvar s = 0; s < 4; s++) begin : g_send_word
    always_ff @(posedge gclk_send_word[s]) begin
      send_word[32*s +: 32] <= cur_word[32*s +: 32];
    end
  end

  // descriptor words, loaded only in cycles with q_phase 0
  logic send_load;
  logic [127:0] pdsc_next;
  logic [4:0] gclk_pdsc;

  assign send_load = q_change & pdsc_free & send_pending;
  assign pdsc_next = send_load ? send_word : copy_head_sent ? copy_half : cur_word;

  fcib_cg #(.SLICES(5)) u_cg_pdsc (.clk(clk_f), .en(send_load | copy_load), .se(scan_en), .gclk(gclk_pdsc));

  for (genvar s = 0; s < 5; s++) begin : g_pdsc
    localparam int FIRST = 8 * slice_byte(16, 5, s);
    localparam int LAST = 8 * slice_byte(16, 5, s + 1) - 1;

    always_ff @(posedge gclk_pdsc[s]) begin
      pdsc_data[LAST:FIRST] <= pdsc_next[LAST:FIRST];
    end
  end

  always_ff @(posedge gclk_pdsc[4]) begin
    pdsc_last <= send_load | copy_last;
  end

  descriptor_held: assert property (@(posedge clk_f) disable iff (rst_f || test_mode || scan_en) $past(q_phase) != 2'd3 || {pdsc_valid, pdsc_data, pdsc_last} === $past({pdsc_valid, pdsc_data, pdsc_last}));

endmodule
