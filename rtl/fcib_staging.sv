module fcib_staging
  import fcib_pkg::*;
(
  input  logic         clk_f,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         rst_f,
  input  logic         h_phase,
  input  logic [1:0]   q_phase,

  input  logic         ing_valid,
  input  logic [511:0] ing_data,
  input  logic         ing_sof,
  input  logic         ing_eof,
  input  logic [6:0]   ing_bytes,
  input  logic [7:0]   ing_strip,
  input  logic         ing_abort,
  output logic         stg_room,

  output logic         frec_valid,
  input  logic         frec_ready,
  output logic [6:0]   frec_page,
  output logic [11:0]  frec_bytes,

  input  logic         swr_valid,
  output logic         swr_ready,
  input  logic [6:0]   swr_page,
  input  logic [2:0]   swr_beat,
  input  logic [255:0] swr_data,

  input  logic         rq_valid,
  output logic         rq_ready,
  input  logic [6:0]   rq_page,
  input  logic [11:0]  rq_bytes,
  input  logic         rq_drop,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [255:0] rd_data,
  output logic         rd_last
);

  localparam int FRAME_PAGES = (MAX_DATA_FIELD + 255) / 256;
  localparam int RECORD_DEPTH = 8;
  localparam int RECORDS_IN_FLIGHT = 6;

  logic q_edge;
  logic q_change;
  logic h_change;

  // outputs read by clk_q or clk_h change only at the end of a cycle with
  // q_phase or h_phase 0, never on an edge of the reading clock. in
  // simulation the divided clocks follow clk_f by a delta cycle and would
  // take such a change one edge early.
  assign q_edge = q_phase == 2'd3;
  assign q_change = q_phase == 2'd0;
  assign h_change = ~h_phase;

  // ingress beat, taken at the clk_h edge and held for two cycles
  logic          beat_valid;
  logic          beat_held;
  logic [511:0]  beat_data;
  logic          beat_sof;
  logic          beat_eof;
  logic [6:0]    beat_bytes;
  logic [7:0]    beat_strip;
  logic          beat_abort;
  logic [511:64] previous_data;

  logic [16:0] gclk_beat;

  fcib_cg #(.SLICES(17)) u_cg_beat (.clk(clk_f), .en(h_phase), .se(scan_en), .gclk(gclk_beat));

  for (genvar s = 0; s < 16; s++) begin : g_beat_data
    always_ff @(posedge gclk_beat[s]) begin
      beat_data[32*s +: 32] <= ing_data[32*s +: 32];
    end
  end

  always_ff @(posedge gclk_beat[16]) begin
    beat_sof <= ing_sof;
    beat_eof <= ing_eof;
    beat_bytes <= ing_bytes;
    beat_strip <= ing_strip;
    beat_abort <= ing_abort;
  end

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      beat_valid <= 1'b0;
      beat_held <= 1'b0;
    end else begin
      beat_valid <= h_phase & ing_valid;
      beat_held <= beat_valid;
    end
  end

  // frame position
  logic [7:0] frame_strip;
  logic [5:0] beat_index;
  logic [5:0] word_count;
  logic [6:0] page_head;
  logic [6:0] page_current;
  logic [3:0] pages_taken;
  logic [3:0] reserve;
  logic [7:0] strip_now;
  logic [5:0] index_now;
  logic [6:0] offset;

  assign strip_now = beat_sof ? beat_strip : frame_strip;
  assign index_now = beat_sof ? 6'd0 : beat_index + 6'd1;
  assign offset = {1'b0, strip_now[5:4], 4'b1000};

  // rotator 1: strip is always 8 modulo 16, so four shifts cover every
  // frame. in the second cycle of a last beat previous_data holds that beat
  // itself, which gives the tail word.
  logic [895:0] joined;
  logic [511:0] word;

  assign joined = {beat_data[447:0], previous_data};

  always_comb begin
    case (strip_now[5:4])
      2'd0: word = joined[0 +: 512];
      2'd1: word = joined[128 +: 512];
      2'd2: word = joined[256 +: 512];
      default: word = joined[384 +: 512];
    endcase
  end

  // words to write
  logic       emit_join;
  logic       emit_tail;
  logic       emit;
  logic       finish;
  logic       abort;
  logic       need_page;
  logic [6:0] new_page;
  logic [7:0] emit_row;
  logic       emit_pair;

  assign emit_join = beat_valid & ~beat_abort & (index_now > {4'd0, strip_now[7:6]});
  assign emit_tail = beat_held & beat_eof & ~beat_abort & (beat_bytes > offset) & (beat_index >= {4'd0, strip_now[7:6]});
  assign emit = emit_join | emit_tail;
  assign finish = beat_held & beat_eof & ~beat_abort;
  assign abort = beat_valid & beat_abort;
  assign need_page = emit & (word_count[1:0] == 2'd0);
  assign emit_row = {need_page ? new_page : page_current, word_count[1]};
  assign emit_pair = word_count[0];

  // previous beat and frame position, loaded with every beat
  logic [14:0] gclk_previous;

  fcib_cg #(.SLICES(15)) u_cg_previous (.clk(clk_f), .en(beat_valid), .se(scan_en), .gclk(gclk_previous));

  for (genvar s = 0; s < 14; s++) begin : g_previous_data
    always_ff @(posedge gclk_previous[s]) begin
      previous_data[64 + 32*s +: 32] <= beat_data[64 + 32*s +: 32];
    end
  end

  always_ff @(posedge gclk_previous[14]) begin
    frame_strip <= strip_now;
    beat_index <= index_now;
  end

  always_ff @(posedge clk_f) begin
    if (beat_valid && beat_sof) begin
      word_count <= 6'd0;
      pages_taken <= 4'd0;
    end else if (emit) begin
      word_count <= word_count + 6'd1;
      if (need_page) begin
        pages_taken <= pages_taken + 4'd1;
      end
    end
    if (need_page) begin
      page_current <= new_page;
      if (word_count == 6'd0) begin
        page_head <= new_page;
      end
    end
  end

  // pages a frame in progress may still take
  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      reserve <= 4'd0;
    end else if (finish || abort) begin
      reserve <= 4'd0;
    end else if (beat_valid && beat_sof) begin
      reserve <= 4'(FRAME_PAGES);
    end else if (need_page && reserve != 4'd0) begin
      reserve <= reserve - 4'd1;
    end
  end

  // pages
  logic       splice;
  logic       push;
  logic [6:0] push_head;
  logic [6:0] push_tail;
  logic [3:0] push_count;
  logic [6:0] walk_page;
  logic [6:0] walk_next;
  logic       free_valid;
  logic [6:0] free_page;
  logic [6:0] free_count;

  // an aborted frame returns its whole chain in one step
  assign splice = abort & (pages_taken != 4'd0);
  assign push = splice | free_valid;
  assign push_head = splice ? page_head : free_page;
  assign push_tail = splice ? page_current : free_page;
  assign push_count = splice ? pages_taken : 4'd1;

  fcib_stg_pages u_pages (
    .clk_f      (clk_f),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .rst_f      (rst_f),
    .allocate   (need_page),
    .new_page   (new_page),
    .link_write (need_page && word_count != 6'd0),
    .link_from  (page_current),
    .link_to    (new_page),
    .push       (push),
    .push_head  (push_head),
    .push_tail  (push_tail),
    .push_count (push_count),
    .walk_page  (walk_page),
    .walk_next  (walk_next),
    .free_count (free_count)
  );

  // frame records
  logic        record_push;
  logic [6:0]  record_page;
  logic [11:0] record_bytes;
  logic [RECORD_DEPTH-1:0][6:0]  queue_page;
  logic [RECORD_DEPTH-1:0][11:0] queue_bytes;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_pop;
  logic        frec_taken;

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      record_push <= 1'b0;
    end else begin
      record_push <= finish;
    end
  end

  logic [0:0] gclk_record;

  fcib_cg #(.SLICES(1)) u_cg_record (.clk(clk_f), .en(finish), .se(scan_en), .gclk(gclk_record));

  always_ff @(posedge gclk_record[0]) begin
    record_page <= (need_page && word_count == 6'd0) ? new_page : page_head;
    record_bytes <= {beat_index, 6'd0} + {5'd0, beat_bytes} - {4'd0, frame_strip};
  end

  assign queue_pop = q_change & (~frec_valid | frec_taken) & (queue_count != 4'd0);

  // record queue, one gate an entry
  for (genvar i = 0; i < RECORD_DEPTH; i++) begin : g_queue
    logic [0:0] gclk_queue;

    fcib_cg #(.SLICES(1)) u_cg_queue (.clk(clk_f), .en(record_push && queue_tail == 3'(i)), .se(scan_en), .gclk(gclk_queue));

    always_ff @(posedge gclk_queue[0]) begin
      queue_page[i] <= record_page;
      queue_bytes[i] <= record_bytes;
    end
  end

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (record_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, record_push} - {3'd0, queue_pop};
    end
  end

  // transfer at the clk_q edge, output changed a cycle later
  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      frec_taken <= 1'b0;
      frec_valid <= 1'b0;
    end else begin
      frec_taken <= q_edge & frec_valid & frec_ready;
      if (q_change && (!frec_valid || frec_taken)) begin
        frec_valid <= queue_count != 4'd0;
      end
    end
  end

  logic [0:0] gclk_frec;

  fcib_cg #(.SLICES(1)) u_cg_frec (.clk(clk_f), .en(queue_pop), .se(scan_en), .gclk(gclk_frec));

  always_ff @(posedge gclk_frec[0]) begin
    frec_page <= queue_page[queue_head];
    frec_bytes <= queue_bytes[queue_head];
  end

  frame_record_held: assert property (@(posedge clk_f) disable iff (rst_f || test_mode || scan_en) $past(q_phase) != 2'd3 || {frec_valid, frec_page, frec_bytes} === $past({frec_valid, frec_page, frec_bytes}));

  // the record queue never overflows
  always_ff @(posedge clk_f) begin
    if (!rst_f && !test_mode && !scan_en && record_push) begin
      assert (queue_count != 4'(RECORD_DEPTH) || queue_pop);
    end
  end

  // room for ingress, changed only between clk_h edges. up to six frames
  // that started at the pins before fc_ready can fall may still add frame
  // records, so the record queue keeps that many entries spare.
  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      stg_room <= 1'b0;
    end else if (h_change) begin
      stg_room <= ({1'b0, free_count} >= 8'(ROOM_PAGES) + {4'd0, reserve}) && (queue_count <= 4'(RECORD_DEPTH - RECORDS_IN_FLIGHT));
    end
  end

  room_held: assert property (@(posedge clk_f) disable iff (rst_f || test_mode || scan_en) $past(h_phase) != 1'b1 || stg_room === $past(stg_room));

  // send payload beat, taken at the clk_q edge
  logic         send_valid;
  logic [255:0] send_data;
  logic [7:0]   send_row;
  logic         send_pair;
  logic         send_upper;
  logic         send_take;
  logic         send_issue;

  assign send_take = q_edge & swr_valid & swr_ready;

  always_ff @(posedge clk_f) begin
    if (send_take) begin
      send_data <= swr_data;
      send_row <= {swr_page, swr_beat[2]};
      send_pair <= swr_beat[1];
      send_upper <= swr_beat[0];
    end
  end

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      send_valid <= 1'b0;
      swr_ready <= 1'b0;
    end else begin
      send_valid <= send_take | (send_valid & ~send_issue);
      // a beat that still waits for its slot refuses the next one for a
      // clk_q period
      if (q_change) begin
        swr_ready <= ~(send_valid & ~send_issue);
      end
    end
  end

  send_ready_held: assert property (@(posedge clk_f) disable iff (rst_f || test_mode || scan_en) $past(q_phase) != 2'd3 || swr_ready === $past(swr_ready));

  // bank pair time slots: in each cycle the writer sets up the command of
  // pair write_pair and the reader that of the other pair. a word for the
  // other pair waits one cycle in its write data registers.
  logic       write_pair;
  logic       pending_valid;
  logic [7:0] pending_row;
  logic       word_now;
  logic       word_issue;
  logic       write_issue;
  logic [7:0] write_row;
  logic [1:0] write_halves;
  logic [1:0] load_word;
  logic [1:0] load_send;

  assign word_now = emit & (emit_pair == write_pair);
  assign word_issue = pending_valid | word_now;
  assign send_issue = ~word_issue & send_valid & (send_pair == write_pair);
  assign write_issue = word_issue | send_issue;
  assign write_row = pending_valid ? pending_row : (word_now ? emit_row : send_row);
  assign write_halves = word_issue ? 2'b11 : {send_upper, ~send_upper};
  assign load_word[0] = emit & ~emit_pair;
  assign load_word[1] = emit & emit_pair;
  assign load_send[0] = send_issue & ~write_pair;
  assign load_send[1] = send_issue & write_pair;

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      write_pair <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      write_pair <= ~write_pair;
      pending_valid <= emit & (emit_pair != write_pair);
    end
  end

  always_ff @(posedge clk_f) begin
    pending_row <= emit_row;
  end

  // page reads
  logic          read_issue;
  logic [7:0]    read_row;
  logic [1:0]    capture_load;
  logic [1023:0] bank_read;

  fcib_stg_reader u_reader (
    .clk_f        (clk_f),
    .scan_en      (scan_en),
    .rst_f        (rst_f),
    .read_pair    (~write_pair),
    .push_busy    (splice),
    .send_pending (send_valid),
    .send_page    (send_row[7:1]),
    .rq_valid     (rq_valid),
    .rq_ready     (rq_ready),
    .rq_page      (rq_page),
    .rq_bytes     (rq_bytes),
    .rq_drop      (rq_drop),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .rd_last      (rd_last),
    .read_issue   (read_issue),
    .read_row     (read_row),
    .capture_load (capture_load),
    .bank_read    (bank_read),
    .walk_page    (walk_page),
    .walk_next    (walk_next),
    .free_valid   (free_valid),
    .free_page    (free_page)
  );

  // payload banks, bank b in pair b/2 with the lower beat of a word in the
  // even bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar c = 0; c < 4; c++) begin : g_col
      localparam int PAIR = b / 2;
      localparam int HALF = b % 2;

      logic        ram_ce;
      logic        ram_we;
      logic [7:0]  ram_addr;
      logic [63:0] ram_wdata;
      logic [63:0] ram_rdata;
      logic [63:0] ram_read;

      always_ff @(posedge clk_f) begin
        if (rst_f) begin
          ram_ce <= 1'b0;
        end else if (write_pair == PAIR[0]) begin
          ram_ce <= write_issue & write_halves[HALF];
        end else begin
          ram_ce <= read_issue;
        end
      end

      always_ff @(posedge clk_f) begin
        ram_we <= write_pair == PAIR[0];
        ram_addr <= (write_pair == PAIR[0]) ? write_row : read_row;
      end

      // write data and read capture
      logic [1:0] gclk_ram_wdata;
      logic [1:0] gclk_ram_read;

      fcib_cg #(.SLICES(2)) u_cg_ram_wdata (.clk(clk_f), .en(load_word[PAIR] | load_send[PAIR]), .se(scan_en), .gclk(gclk_ram_wdata));
      fcib_cg #(.SLICES(2)) u_cg_ram_read (.clk(clk_f), .en(capture_load[PAIR]), .se(scan_en), .gclk(gclk_ram_read));

      for (genvar s = 0; s < 2; s++) begin : g_half
        always_ff @(posedge gclk_ram_wdata[s]) begin
          ram_wdata[32*s +: 32] <= load_word[PAIR] ? word[256 * HALF + 64 * c + 32*s +: 32] : send_data[64 * c + 32*s +: 32];
        end

        always_ff @(posedge gclk_ram_read[s]) begin
          ram_read[32*s +: 32] <= ram_rdata[32*s +: 32];
        end
      end

      fcib_sram_256x64 u_ram (
        .clk   (clk_f),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (ram_rdata)
      );

      assign bank_read[256 * b + 64 * c +: 64] = ram_read;
    end
  end

endmodule
