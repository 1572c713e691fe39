module fcib_stg_pages
  import fcib_pkg::*;
(
  input  logic       clk_f,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic       rst_f,

  input  logic       allocate,
  output logic [6:0] new_page,

  input  logic       link_write,
  input  logic [6:0] link_from,
  input  logic [6:0] link_to,

  input  logic       push,
  input  logic [6:0] push_head,
  input  logic [6:0] push_tail,
  input  logic [3:0] push_count,

  input  logic [6:0] walk_page,
  output logic [6:0] walk_next,

  output logic [6:0] free_count
);

  // page links, shared by frame chains and the free list
  logic [6:0] link [PAGES];

  // pages from fresh up to 119 have not been handed out since reset. they
  // go first, so the link table needs neither reset nor a fill pass.
  logic [6:0] fresh;
  logic       fresh_left;

  logic [6:0] list_head;
  logic [6:0] list_tail;
  logic [6:0] list_count;
  logic       list_take;
  logic [6:0] list_kept;
  logic [6:0] pushed;

  assign new_page = fresh_left ? fresh : list_head;
  assign walk_next = link[walk_page];
  assign list_take = allocate & ~fresh_left;
  assign list_kept = list_count - {6'd0, list_take};
  assign pushed = push ? {3'd0, push_count} : 7'd0;

  logic [0:0] gclk_fresh;

  fcib_cg #(.SLICES(1)) u_cg_fresh (.clk(clk_f), .en(rst_f | (allocate & fresh_left)), .se(scan_en), .gclk(gclk_fresh));

  always_ff @(posedge gclk_fresh[0]) begin
    if (rst_f) begin
      fresh <= 7'd0;
      fresh_left <= 1'b1;
    end else begin
      fresh <= fresh + 7'd1;
      fresh_left <= fresh != 7'(INGRESS_PAGES - 1);
    end
  end

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      list_count <= 7'd0;
      free_count <= 7'(INGRESS_PAGES);
    end else begin
      list_count <= list_kept + pushed;
      free_count <= free_count - {6'd0, allocate} + pushed;
    end
  end

  // free list
  always_ff @(posedge clk_f) begin
    if (push && list_kept == 7'd0) begin
      list_head <= push_head;
    end else if (list_take && list_kept != 7'd0) begin
      list_head <= link[list_head];
    end
    if (push) begin
      list_tail <= push_tail;
    end
  end

  // a frame chain link and a free list append never name the same page
  always_ff @(posedge clk_f) begin
    if (link_write) begin
      link[link_from] <= link_to;
    end
    if (push && list_kept != 7'd0) begin
      link[list_tail] <= push_head;
    end
  end

  // a page is never taken from an empty list
  always_ff @(posedge clk_f) begin
    if (!rst_f && !test_mode && !scan_en && allocate) begin
      assert (free_count != 7'd0);
    end
  end

endmodule
