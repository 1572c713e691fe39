module fcib_stg_reader
  import fcib_pkg::*;
(
  input  logic          clk_f,
  input  logic          scan_en,
  input  logic          rst_f,

  input  logic          read_pair,
  input  logic          push_busy,
  input  logic          send_pending,
  input  logic [6:0]    send_page,

  input  logic          rq_valid,
  output logic          rq_ready,
  input  logic [6:0]    rq_page,
  input  logic [11:0]   rq_bytes,
  input  logic          rq_drop,

  output logic          rd_valid,
  input  logic          rd_ready,
  output logic [255:0]  rd_data,
  output logic          rd_last,

  output logic          read_issue,
  output logic [7:0]    read_row,
  output logic [1:0]    capture_load,
  input  logic [1023:0] bank_read,

  output logic [6:0]    walk_page,
  input  logic [6:0]    walk_next,
  output logic          free_valid,
  output logic [6:0]    free_page
);

  // waiting request
  logic        request_valid;
  logic [6:0]  request_page;
  logic [11:0] request_bytes;
  logic        request_drop;
  logic [11:0] request_span;

  assign rq_ready = ~request_valid;
  assign request_span = request_bytes - 12'd1;

  // chain walk
  logic       walk_valid;
  logic       walk_drop;
  logic [6:0] walk_current;
  logic [5:0] word;
  logic [5:0] word_last;
  logic       last_two;
  logic [3:0] pages_left;
  logic       ingress_page;
  logic       word_final;
  logic       page_end;
  logic       landing_clear;
  logic       drop_step;
  logic       walk_done;
  logic       start;
  logic       walk_step;

  // reads in flight and the two capture registers
  logic       flight1_valid;
  logic       flight1_pair;
  logic       flight1_two;
  logic       flight1_last;
  logic       flight2_valid;
  logic       flight2_pair;
  logic       flight2_two;
  logic       flight2_last;
  logic [1:0] held;
  logic [1:0] held_two;
  logic [1:0] held_last;
  logic       older;
  logic       head;
  logic       move;
  logic [1:0] moving;

  // output beats: three, so that a word can move in whenever at most one beat
  // is left, without waiting for rd_ready
  logic [1:0]   occupancy;
  logic [255:0] slot_data [3];
  logic [2:0]   slot_last;

  assign ingress_page = walk_current < 7'(INGRESS_PAGES);
  assign word_final = word == word_last;
  assign page_end = word[1:0] == 2'd3 || word_final;

  // a read lands in its pair's capture register two cycles after issue, and
  // is issued only if that register is empty by then whatever rd_ready does
  assign landing_clear = ~flight2_valid & (~held[read_pair] | moving[read_pair]);

  assign read_issue = walk_valid & ~walk_drop & (word[0] == read_pair) & landing_clear & ~(page_end & ingress_page & push_busy) & ~(send_pending & send_page == walk_current);
  assign read_row = {walk_current, word[1]};
  assign drop_step = walk_valid & walk_drop & ~push_busy;
  assign walk_done = (read_issue & word_final) | (drop_step & pages_left == 4'd0);
  assign start = request_valid & (~walk_valid | walk_done);

  assign walk_page = walk_current;
  assign free_valid = ingress_page & ((read_issue & page_end) | drop_step);
  assign free_page = walk_current;

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      request_valid <= 1'b0;
    end else if (rq_valid && rq_ready) begin
      request_valid <= 1'b1;
    end else if (start) begin
      request_valid <= 1'b0;
    end
  end

  logic [0:0] gclk_request;

  fcib_cg #(.SLICES(1)) u_cg_request (.clk(clk_f), .en(rq_valid & rq_ready), .se(scan_en), .gclk(gclk_request));

  always_ff @(posedge gclk_request[0]) begin
    request_page <= rq_page;
    request_bytes <= rq_bytes;
    request_drop <= rq_drop;
  end

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      walk_valid <= 1'b0;
    end else if (start) begin
      walk_valid <= 1'b1;
    end else if (walk_done) begin
      walk_valid <= 1'b0;
    end
  end

  assign walk_step = (read_issue & page_end & ~word_final) | (drop_step & pages_left != 4'd0);

  // request fields and chain position
  logic [0:0] gclk_walk_start;
  logic [0:0] gclk_walk_page;

  fcib_cg #(.SLICES(1)) u_cg_walk_start (.clk(clk_f), .en(start), .se(scan_en), .gclk(gclk_walk_start));
  fcib_cg #(.SLICES(1)) u_cg_walk_page (.clk(clk_f), .en(start | walk_step), .se(scan_en), .gclk(gclk_walk_page));

  always_ff @(posedge gclk_walk_start[0]) begin
    walk_drop <= request_drop;
    word_last <= request_span[11:6];
    last_two <= request_span[5];
  end

  always_ff @(posedge gclk_walk_page[0]) begin
    walk_current <= start ? request_page : walk_next;
    pages_left <= start ? request_span[11:8] : pages_left - 4'd1;
  end

  always_ff @(posedge clk_f) begin
    if (start) begin
      word <= 6'd0;
    end else if (read_issue) begin
      word <= word + 6'd1;
    end
  end

  // reads in flight
  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      flight1_valid <= 1'b0;
      flight2_valid <= 1'b0;
    end else begin
      flight1_valid <= read_issue;
      flight2_valid <= flight1_valid;
    end
  end

  always_ff @(posedge clk_f) begin
    flight1_pair <= read_pair;
    flight1_two <= ~word_final | last_two;
    flight1_last <= word_final;
    flight2_pair <= flight1_pair;
    flight2_two <= flight1_two;
    flight2_last <= flight1_last;
  end

  assign capture_load[0] = flight2_valid & ~flight2_pair;
  assign capture_load[1] = flight2_valid & flight2_pair;

  // capture registers in issue order
  assign head = (held[0] & held[1]) ? older : held[1];
  assign move = held[head] & (occupancy <= 2'd1);
  assign moving[0] = move & ~head;
  assign moving[1] = move & head;

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      held <= 2'b00;
      older <= 1'b0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        if (capture_load[pair]) begin
          held[pair] <= 1'b1;
        end else if (moving[pair]) begin
          held[pair] <= 1'b0;
        end
      end
      if (flight2_valid) begin
        older <= (held[~flight2_pair] & ~moving[~flight2_pair]) ? ~flight2_pair : flight2_pair;
      end
    end
  end

  always_ff @(posedge clk_f) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (capture_load[pair]) begin
        held_two[pair] <= flight2_two;
        held_last[pair] <= flight2_last;
      end
    end
  end

  // bank read mux into the output beats
  logic [255:0] low_beat;
  logic [255:0] high_beat;
  logic [1:0]   moved;
  logic         pop;
  logic [1:0]   kept;
  logic [255:0] shift_data [3];
  logic [2:0]   shift_last;
  logic [255:0] next_data [3];
  logic [2:0]   next_last;
  logic [1:0]   occupancy_next;

  assign low_beat = head ? bank_read[512 +: 256] : bank_read[0 +: 256];
  assign high_beat = head ? bank_read[768 +: 256] : bank_read[256 +: 256];
  assign moved = move ? (held_two[head] ? 2'd2 : 2'd1) : 2'd0;
  assign pop = rd_valid & rd_ready;
  assign kept = occupancy - {1'b0, pop};
  assign occupancy_next = kept + moved;

  always_comb begin
    if (pop) begin
      shift_data[0] = slot_data[1];
      shift_data[1] = slot_data[2];
      shift_data[2] = slot_data[2];
      shift_last = {slot_last[2], slot_last[2:1]};
    end else begin
      shift_data = slot_data;
      shift_last = slot_last;
    end
    next_data = shift_data;
    next_last = shift_last;
    if (move) begin
      next_data[kept] = low_beat;
      next_last[kept] = held_last[head] & ~held_two[head];
      next_data[kept + 2'd1] = high_beat;
      next_last[kept + 2'd1] = held_last[head];
    end
  end

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      occupancy <= 2'd0;
      rd_valid <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      rd_valid <= occupancy_next != 2'd0;
    end
  end

  always_ff @(posedge clk_f) begin
    slot_data <= next_data;
    slot_last <= next_last;
  end

  assign rd_data = slot_data[0];
  assign rd_last = slot_last[0];

endmodule
