module fcib_xqe
  import fcib_pkg::*;
#(
  parameter int NUM_QP = 64
) (
  input  logic         clk_q,
  input  logic         scan_en,
  input  logic         rst_q,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [1:0]   hdr_kind,
  input  logic [3:0]   hdr_err,
  input  logic         hdr_stored,
  input  logic [2:0]   hdr_port,
  input  logic [7:0]   hdr_r_ctl,
  input  logic [7:0]   hdr_type,
  input  logic [23:0]  hdr_f_ctl,
  input  logic [7:0]   hdr_seq_id,
  input  logic [15:0]  hdr_seq_cnt,
  input  logic [15:0]  hdr_ox_id,
  input  logic [15:0]  hdr_rx_id,
  input  logic [31:0]  hdr_param,
  input  logic [31:0]  hdr_xfer_ro,
  input  logic [31:0]  hdr_xfer_len,
  input  logic [11:0]  hdr_bytes,

  input  logic         frec_valid,
  output logic         frec_ready,
  input  logic [6:0]   frec_page,
  input  logic [11:0]  frec_bytes,

  output logic         swr_valid,
  input  logic         swr_ready,
  output logic [6:0]   swr_page,
  output logic [2:0]   swr_beat,
  output logic [255:0] swr_data,

  output logic         job_valid,
  input  logic         job_ready,
  output logic [2:0]   job_kind,
  output logic [6:0]   job_page,
  output logic [11:0]  job_bytes,
  output logic [23:0]  job_psn,
  output logic [11:0]  job_count,
  output logic [2:0]   job_mtu,
  output logic [15:0]  job_dlid,
  output logic [23:0]  job_dqpn,
  output logic [3:0]   job_sl,
  output logic [63:0]  job_va,
  output logic [31:0]  job_rkey,
  output logic [31:0]  job_dma_len,
  output logic [6:0]   job_qp,
  output logic [127:0] job_word,

  input  logic         pdsc_valid,
  output logic         pdsc_ready,
  input  logic [127:0] pdsc_data,
  input  logic         pdsc_last,

  input  logic         dsc_in_valid,
  output logic         dsc_in_ready,
  input  logic [127:0] dsc_in_data,
  output logic         dsc_out_valid,
  input  logic         dsc_out_ready,
  output logic [127:0] dsc_out_data,

  output logic         ev_drop,
  output logic         ev_error
);

  localparam logic [2:0] STEP_PICK = 3'd0;
  localparam logic [2:0] STEP_READ = 3'd1;
  localparam logic [2:0] STEP_CAPTURE = 3'd2;
  localparam logic [2:0] STEP_DECIDE = 3'd3;
  localparam logic [2:0] STEP_ACT = 3'd4;
  localparam logic [2:0] STEP_LINK = 3'd5;
  localparam logic [2:0] STEP_APPLY = 3'd6;

  localparam logic [1:0] OP_FRAME = 2'd0;
  localparam logic [1:0] OP_DESCRIPTOR = 2'd1;
  localparam logic [1:0] OP_DISPATCH = 2'd2;

  localparam int QP_INDEX = $clog2(NUM_QP);
  localparam int POOL = 4;

  logic         reset_state;
  logic         reset_ports;

  // queue pairs
  logic [NUM_QP-1:0] qp_valid;
  logic [NUM_QP-1:0] queue_busy;
  logic [NUM_QP-1:0] read_blocked;
  logic [NUM_QP-1:0] eligible;
  logic [NUM_QP-1:0][7:0]        queue_head;
  logic [NUM_QP-1:0][7:0]        queue_tail;
  logic [NUM_QP-1:0][15:0]       qp_dlid;

  // waiting set-ups
  logic [POOL-1:0]     pool_valid;
  logic [POOL-1:0][QP_INDEX-1:0] pool_qp;
  logic [POOL-1:0][23:0]         pool_dqpn;
  logic [POOL-1:0][15:0]         pool_dlid;
  logic [POOL-1:0][3:0]          pool_sl;
  logic [POOL-1:0][2:0]          pool_mtu;
  logic [POOL-1:0][2:0]          pool_depth;
  logic [POOL-1:0]     pool_match;
  logic                pool_has;
  logic                pool_full;
  logic [1:0]          pool_free;
  logic [1:0]          pool_found;

  // exchanges and READ slots
  logic [255:0] exchange_valid;
  logic [7:0]   read_fresh;
  logic [6:0]   read_list;
  logic [7:0]   read_listed;
  logic [6:0]   read_slot;
  logic         read_room;
  logic         read_taken;
  logic         read_returned;
  logic [0:0]   gclk_read_fresh;
  logic [0:0]   gclk_read_listed;

  // memory ports
  logic [3:0]   ctx_ce;
  logic [3:0]   ctx_we;
  logic [7:0]   ctx_addr;
  logic [63:0]  ctx_rdata [4];
  logic [63:0]  row1;
  logic [56:0]  row2;
  logic [63:0]  row3;
  logic         ord_ce;
  logic         ord_we;
  logic [7:0]   ord_addr;
  logic [33:0]  ord_rdata;
  logic [30:0]  ord_entry;
  logic [30:0]  ord_entry_next;
  logic         ord_load;
  logic         ord_fill;
  logic         ord_link;
  logic [0:0]   gclk_ord_entry;
  logic [0:0]   gclk_ord_next;
  logic         qps_re;
  logic         qps_we;
  logic [5:0]   qps_addr;
  logic         qps_mask_count;
  logic         qps_mask_attr;
  logic [61:0]  qps_word;
  logic         qps_load;
  logic         qps_setup;
  logic         qps_attr_load;
  logic [23:0]  qps_psn_next;
  logic [61:28] qps_attr_next;
  logic [0:0]   gclk_qps_psn;
  logic [1:0]   gclk_qps_attr;
  logic [63:0]  qps_rdata;

  // sequencer
  logic [2:0]   step;
  logic [1:0]   op_class;
  logic [QP_INDEX-1:0] last_qp;
  logic         frame_ready;
  logic         descriptor_ready;
  logic         dispatch_ready;
  logic         pick_frame;
  logic         pick_descriptor;
  logic         pick_dispatch;
  logic         qp_from_descriptor;
  logic [QP_INDEX-1:0] pick_qp;
  logic [QP_INDEX-1:0] op_qp;
  logic         select_load;
  logic         frame_step;
  logic         descriptor_step;
  logic         dispatch_step;
  logic         act_stall;
  logic         apply_stall;
  logic         apply_go;

  // selected queue pair, registered
  logic [QP_INDEX-1:0] sel_qp;
  logic         sel_valid;
  logic         sel_busy;
  logic         sel_last;
  logic [7:0]   sel_tail;
  logic [7:0]   op_slot;
  logic         enqueue;
  logic [0:0]   gclk_select;

  // round robin
  logic [NUM_QP-1:0] later;
  logic [NUM_QP-1:0] candidates;

  // frame
  logic         frame_known;
  logic         frame_stored;
  logic         frame_is_data;
  logic         frame_is_xfer;
  logic [11:0]  frame_bytes;
  logic [3:0]   frame_code;
  logic [3:0]   frame_check;
  logic         frame_pass;
  logic         frame_data;
  logic         frame_xfer;
  logic         frame_job;
  logic [31:0]  ctx_remaining;

  // context row fields
  logic [31:0]  ctx_base;
  logic [31:0]  ctx_rkey;
  logic [31:0]  ctx_length;
  logic [15:0]  ctx_expected;
  logic [6:0]   ctx_qp;
  logic         ctx_direction;
  logic         ctx_read_queued;
  logic [31:0]  ctx_next;
  logic [31:0]  ctx_offset;

  // context row loads
  logic         row_load;
  logic         row_setup;
  logic         row_data;
  logic         row_xfer;
  logic [15:0]  ctx_expected_new;
  logic [31:0]  ctx_next_new;
  logic [31:0]  ctx_offset_new;
  logic [3:0]   gclk_row;
  logic [0:0]   gclk_row_expected;
  logic [0:0]   gclk_row_next;
  logic [0:0]   gclk_row_offset;

  // message slot fields
  logic [7:0]   entry_next;
  logic [1:0]   entry_kind;
  logic [7:0]   entry_exchange;
  logic [11:0]  entry_bytes;
  logic         entry_setup;

  // per-QP word fields
  logic [23:0]  qps_psn;
  logic [3:0]   qps_open;
  logic [23:0]  qps_dqpn;
  logic [2:0]   qps_mtu;
  logic [2:0]   qps_depth;
  logic [3:0]   qps_sl;

  // descriptor fields
  logic [127:0] op_word;
  logic [63:0]  op_address;
  logic [3:0]   op_error;
  logic [2:0]   op_credit;
  logic         op_valid;
  logic         op_done;
  logic [3:0]   desc_type;
  logic [6:0]   desc_qp;
  logic [7:0]   desc_exchange;
  logic [6:0]   desc_exchange_qp;
  logic [6:0]   desc_target_qp;
  logic [23:0]  desc_dqpn;
  logic [15:0]  desc_dlid;
  logic [3:0]   desc_sl;
  logic [2:0]   desc_mtu;
  logic [3:0]   desc_depth_field;
  logic [2:0]   desc_depth;
  logic [3:0]   desc_code;
  logic         desc_setup_now;
  logic         desc_setup_wait;
  logic         desc_enqueue;
  logic         desc_own;
  logic         setup_wait;
  logic         act_enqueue;
  logic         send_refused;
  logic         send_done;
  logic [2:0]   send_done_credit;

  // dispatch
  logic         dispatch_blocked;
  logic         dispatch_read;
  logic         dispatch_send;
  logic [31:0]  dispatch_length;
  logic [24:0]  dispatch_count;
  logic [63:0]  dispatch_address;

  // packet job loads
  logic         job_frame;
  logic         job_load;
  logic [2:0]   job_kind_next;
  logic [6:0]   job_page_next;
  logic [11:0]  job_bytes_next;
  logic [6:0]   job_qp_next;
  logic [63:0]  job_va_next;
  logic [31:0]  job_rkey_next;
  logic [31:0]  job_dma_len_next;
  logic [0:0]   gclk_job_dlid;
  logic [2:0]   gclk_job;
  logic [1:0]   gclk_job_va;
  logic [2:0]   gclk_job_dispatch;

  // results
  logic         own_room;
  logic         own_push;
  logic         own_error;
  logic [3:0]   own_code;
  logic [7:0]   own_exchange;
  logic [6:0]   own_qp;
  logic [7:0]   own_r_ctl;
  logic [15:0]  own_seq_cnt;
  logic [15:0]  own_ox_id;
  logic         queue_push;
  logic         queue_pop;
  logic         qp_first;
  logic         dlid_write;
  logic [15:0]  dlid_value;
  logic         block_set;
  logic         block_clear;
  logic         pool_insert;
  logic         pool_release;
  logic         send_push;

  function automatic logic [QP_INDEX-1:0] lowest_qp(input logic [NUM_QP-1:0] vector);
    lowest_qp = '0;
    for (int i = NUM_QP - 1; i >= 0; i--) begin
      if (vector[i]) begin
        lowest_qp = QP_INDEX'(i);
      end
    end
  endfunction

  // packets of a message: its length over the MTU, rounded up, at least 1
  function automatic logic [24:0] packets(input logic [31:0] length, input logic [2:0] mtu);
    logic [24:0] whole;
    logic        part;
    case (mtu)
      3'd1: begin
        whole = 25'(length[31:8]);
        part = |length[7:0];
      end
      3'd2: begin
        whole = 25'(length[31:9]);
        part = |length[8:0];
      end
      3'd3: begin
        whole = 25'(length[31:10]);
        part = |length[9:0];
      end
      3'd4: begin
        whole = 25'(length[31:11]);
        part = |length[10:0];
      end
      default: begin
        whole = 25'(length[31:12]);
        part = |length[11:0];
      end
    endcase
    packets = whole + {24'd0, part};
    if (packets == 25'd0) begin
      packets = 25'd1;
    end
  endfunction

  // reset
  // rst_q has one clk_f period to reach every unit, so it drives only the
  // handshake registers, which must fall on the first edge, and the rest of
  // the state takes a copy a clk_q cycle later
  always_ff @(posedge clk_q) begin
    reset_state <= rst_q;
  end

  assign reset_ports = rst_q | reset_state;

  // memories
  for (genvar c = 0; c < 4; c++) begin : g_ctx
    logic [63:0] wdata;

    if (c == 0) begin : g_address
      assign wdata = op_address;
    end else if (c == 1) begin : g_keys
      assign wdata = row1;
    end else if (c == 2) begin : g_state
      assign wdata = {7'd0, row2};
    end else begin : g_offsets
      assign wdata = row3;
    end

    fcib_sram_256x64 u_ram (
      .clk   (clk_q),
      .ce    (ctx_ce[c]),
      .we    (ctx_we[c]),
      .addr  (ctx_addr),
      .wdata (wdata),
      .rdata (ctx_rdata[c])
    );
  end

  fcib_sram_256x34 u_ord_ram (
    .clk   (clk_q),
    .ce    (ord_ce),
    .we    (ord_we),
    .addr  (ord_addr),
    .wdata ({3'd0, ord_entry}),
    .rdata (ord_rdata)
  );

  fcib_rf_64x64 u_qps_ram (
    .wclk  (clk_q),
    .we    (qps_we),
    .waddr (qps_addr),
    .wdata ({2'd0, qps_word}),
    .wmask ({2'd0, {34{qps_mask_attr}}, {28{qps_mask_count}}}),
    .rclk  (clk_q),
    .re    (qps_re),
    .raddr (qps_addr),
    .rdata (qps_rdata)
  );

  // context row
  // the high half of word 3 is the offset of the next message to leave, or
  // DATA_RO, so the remote address of either kind takes the same bits
  assign ctx_base = row1[31:0];
  assign ctx_rkey = row1[63:32];
  assign ctx_length = row2[31:0];
  assign ctx_expected = row2[47:32];
  assign ctx_qp = row2[54:48];
  assign ctx_direction = row2[55];
  assign ctx_read_queued = row2[56];
  assign ctx_next = row3[31:0];
  assign ctx_offset = row3[63:32];

  // message slot
  assign entry_next = ord_entry[7:0];
  assign entry_kind = ord_entry[9:8];
  assign entry_exchange = ord_entry[17:10];
  assign entry_bytes = ord_entry[29:18];
  assign entry_setup = ord_entry[30];

  // per-QP word
  assign qps_psn = qps_word[23:0];
  assign qps_open = qps_word[27:24];
  assign qps_dqpn = qps_word[51:28];
  assign qps_mtu = qps_word[54:52];
  assign qps_depth = qps_word[57:55];
  assign qps_sl = qps_word[61:58];

  // descriptor fields
  assign desc_type = op_word[127:124];
  assign desc_qp = op_word[122:116];
  assign desc_exchange = op_word[123:116];
  assign desc_exchange_qp = op_word[115:109];
  assign desc_dqpn = op_word[115:92];
  assign desc_dlid = op_word[91:76];
  assign desc_sl = op_word[75:72];
  assign desc_mtu = op_word[71:69];
  assign desc_depth_field = op_word[68:65];
  assign desc_target_qp = (desc_type == DIN_EXCH_SETUP) ? desc_exchange_qp : desc_qp;

  // depth is kept less one, with 0 counted as 1 and anything above 8 as 8
  always_comb begin
    if (desc_depth_field == 4'd0) begin
      desc_depth = 3'd0;
    end else if (desc_depth_field > 4'd8) begin
      desc_depth = 3'd7;
    end else begin
      desc_depth = 3'(desc_depth_field - 4'd1);
    end
  end

  // round robin
  assign eligible = queue_busy & ~read_blocked;

  always_comb begin
    for (int q = 0; q < NUM_QP; q++) begin
      later[q] = QP_INDEX'(q) > last_qp;
    end
    candidates = |(eligible & later) ? (eligible & later) : eligible;
    pick_qp = lowest_qp(candidates);
  end

  // free READ slots
  // slots never used since reset are counted, and returned ones are linked
  // through their own next field, so the list needs no reset
  assign read_slot = (read_listed != 8'd0) ? read_list : read_fresh[6:0];
  assign read_room = ~read_fresh[7] | (read_listed != 8'd0);

  // operation choice
  assign frame_ready = hdr_valid & (~hdr_stored | frec_valid) & (read_room | (hdr_kind != HDR_XFER) | (hdr_err != 4'd0));
  assign descriptor_ready = op_valid;
  assign dispatch_ready = ~job_valid & (|eligible);

  always_comb begin
    pick_frame = 1'b0;
    pick_descriptor = 1'b0;
    pick_dispatch = 1'b0;
    if (step == STEP_PICK) begin
      case (op_class)
        OP_FRAME: begin
          if (descriptor_ready) begin
            pick_descriptor = 1'b1;
          end else if (dispatch_ready) begin
            pick_dispatch = 1'b1;
          end else if (frame_ready) begin
            pick_frame = 1'b1;
          end
        end
        OP_DESCRIPTOR: begin
          if (dispatch_ready) begin
            pick_dispatch = 1'b1;
          end else if (frame_ready) begin
            pick_frame = 1'b1;
          end else if (descriptor_ready) begin
            pick_descriptor = 1'b1;
          end
        end
        default: begin
          if (frame_ready) begin
            pick_frame = 1'b1;
          end else if (descriptor_ready) begin
            pick_descriptor = 1'b1;
          end else if (dispatch_ready) begin
            pick_dispatch = 1'b1;
          end
        end
      endcase
    end
  end

  // selected queue pair
  // the choice leaves out the frame records, so the ports stay off these muxes
  assign qp_from_descriptor = descriptor_ready & ~(dispatch_ready & (op_class == OP_DESCRIPTOR));
  assign op_qp = (step == STEP_PICK) ? (qp_from_descriptor ? desc_target_qp[QP_INDEX-1:0] : pick_qp) : ctx_qp[QP_INDEX-1:0];
  assign frame_step = op_class == OP_FRAME;
  assign descriptor_step = op_class == OP_DESCRIPTOR;
  assign dispatch_step = op_class == OP_DISPATCH;
  assign select_load = (step == STEP_PICK) | (frame_step & (step == STEP_DECIDE));

  fcib_cg #(.SLICES(1)) u_cg_select (.clk(clk_q), .en(select_load), .se(scan_en), .gclk(gclk_select));

  always_ff @(posedge gclk_select[0]) begin
    sel_qp <= op_qp;
    sel_valid <= qp_valid[op_qp];
    sel_busy <= queue_busy[op_qp];
    sel_last <= queue_head[op_qp] == queue_tail[op_qp];
    sel_tail <= queue_tail[op_qp];
  end

  // sequencer
  always_ff @(posedge clk_q) begin
    if (reset_state) begin
      step <= STEP_PICK;
      op_class <= OP_FRAME;
      last_qp <= '0;
    end else begin
      case (step)
        STEP_PICK: begin
          if (pick_frame || pick_dispatch) begin
            step <= STEP_READ;
          end else if (pick_descriptor) begin
            step <= STEP_ACT;
          end
          if (pick_frame) begin
            op_class <= OP_FRAME;
          end
          if (pick_descriptor) begin
            op_class <= OP_DESCRIPTOR;
          end
          if (pick_dispatch) begin
            op_class <= OP_DISPATCH;
            last_qp <= pick_qp;
          end
        end
        STEP_READ: begin
          step <= STEP_CAPTURE;
        end
        STEP_CAPTURE: begin
          step <= STEP_DECIDE;
        end
        STEP_DECIDE: begin
          if (dispatch_step && dispatch_blocked) begin
            step <= STEP_PICK;
          end else if (dispatch_step && dispatch_send) begin
            step <= STEP_APPLY;
          end else begin
            step <= STEP_ACT;
          end
        end
        STEP_ACT: begin
          if (!act_stall) begin
            step <= STEP_LINK;
          end
        end
        STEP_LINK: begin
          step <= STEP_APPLY;
        end
        default: begin
          if (apply_go) begin
            step <= STEP_PICK;
          end
        end
      endcase
    end
  end

  // message slot register, read and then written back
  // the next field also takes a returned READ slot, so it has a gate of its own
  assign ord_load = (step == STEP_CAPTURE) | ((step == STEP_LINK) & ~dispatch_step);
  assign ord_fill = (step == STEP_ACT) & ~dispatch_step;
  assign ord_link = (step == STEP_APPLY) & ~dispatch_step;

  always_comb begin
    ord_entry_next = ord_rdata[30:0];
    if (ord_fill) begin
      ord_entry_next = {1'b0, frame_step ? frame_bytes : op_word[115:104], frame_step ? hdr_ox_id[7:0] : 8'd0, frame_step ? (frame_is_data ? MSG_WRITE : MSG_READ) : MSG_SEND, 8'd0};
    end
    if (ord_link) begin
      ord_entry_next = {entry_setup | setup_wait, ord_entry[29:8], enqueue ? op_slot : entry_next};
    end
    if (read_returned) begin
      ord_entry_next[7:0] = {1'b1, read_list};
    end
  end

  fcib_cg #(.SLICES(1)) u_cg_ord_entry (.clk(clk_q), .en(ord_load | ord_fill | ord_link), .se(scan_en), .gclk(gclk_ord_entry));
  fcib_cg #(.SLICES(1)) u_cg_ord_next (.clk(clk_q), .en(ord_load | ord_fill | ord_link | read_returned), .se(scan_en), .gclk(gclk_ord_next));

  always_ff @(posedge gclk_ord_entry[0]) begin
    ord_entry[30:8] <= ord_entry_next[30:8];
  end

  always_ff @(posedge gclk_ord_next[0]) begin
    ord_entry[7:0] <= ord_entry_next[7:0];
  end

  // frame checks
  // the header and frame records stay at the ports until their ready pulse
  // at the end of the operation, so they are read there directly
  assign ctx_remaining = ctx_base + ctx_length - ctx_next;

  always_comb begin
    frame_check = 4'd0;
    if (hdr_err != 4'd0) begin
      frame_check = hdr_err;
    end else if (hdr_kind == HDR_DATA) begin
      if (!frame_known || ctx_direction) begin
        frame_check = ERR_UNKNOWN_EXCH;
      end else if (hdr_seq_cnt != ctx_expected) begin
        frame_check = ERR_BAD_SEQ_CNT;
      end else if (hdr_param != ctx_next) begin
        frame_check = ERR_BAD_OFFSET;
      end else if (frame_bytes == 12'd0 || 32'(frame_bytes) > ctx_remaining) begin
        frame_check = ERR_LENGTH;
      end
    end else if (hdr_kind == HDR_XFER) begin
      if (!frame_known || !ctx_direction) begin
        frame_check = ERR_UNKNOWN_EXCH;
      end else if (ctx_read_queued) begin
        frame_check = ERR_XFER_BUSY;
      end
    end
  end

  always_ff @(posedge clk_q) begin
    if (pick_frame) begin
      frame_known <= exchange_valid[hdr_ox_id[7:0]];
      frame_stored <= hdr_stored;
      frame_bytes <= hdr_bytes;
    end
    if (frame_step && step == STEP_DECIDE) begin
      frame_code <= frame_check;
      frame_is_data <= hdr_kind == HDR_DATA;
      frame_is_xfer <= hdr_kind == HDR_XFER;
    end
  end

  assign frame_pass = frame_code == 4'd0;
  assign frame_data = frame_pass & frame_is_data;
  assign frame_xfer = frame_pass & frame_is_xfer;
  assign frame_job = frame_pass ? ~(frame_data | frame_xfer) : frame_stored;

  // a frame waits for the job register or room for an ERROR only when it
  // needs them, and such a frame queues no message
  assign act_stall = frame_step & ((frame_job & job_valid) | (~frame_pass & ~own_room));

  // descriptor checks
  always_comb begin
    pool_match = '0;
    for (int i = 0; i < POOL; i++) begin
      pool_match[i] = pool_valid[i] & (pool_qp[i] == sel_qp);
    end
  end

  assign pool_has = |pool_match;
  assign pool_full = &pool_valid;
  assign pool_found = pool_match[1] ? 2'd1 : (pool_match[2] ? 2'd2 : (pool_match[3] ? 2'd3 : 2'd0));
  assign pool_free = ~pool_valid[0] ? 2'd0 : (~pool_valid[1] ? 2'd1 : (~pool_valid[2] ? 2'd2 : 2'd3));

  // a SEND with no credit left for a QP never set up reports the QP
  always_comb begin
    desc_code = op_error;
    if (op_error == 4'd0 || (op_error == ERR_NO_CREDIT && !sel_valid)) begin
      case (desc_type)
        DIN_QP_SETUP: begin
          if (sel_valid && (pool_has || pool_full)) begin
            desc_code = ERR_SETUP_BUSY;
          end
        end
        DIN_EXCH_SETUP: begin
          if (!sel_valid) begin
            desc_code = ERR_QP_INVALID;
          end
        end
        DIN_SEND: begin
          if (!sel_valid) begin
            desc_code = ERR_QP_INVALID;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // set-up now, or flagged on the tail's slot
  assign desc_setup_now = (desc_type == DIN_QP_SETUP) & (desc_code == 4'd0) & ~(sel_valid & sel_busy);
  assign desc_setup_wait = (desc_type == DIN_QP_SETUP) & (desc_code == 4'd0) & sel_valid & sel_busy;
  assign desc_enqueue = (desc_type == DIN_SEND) & (desc_code == 4'd0);
  assign desc_own = (desc_code != 4'd0) | desc_setup_now;
  assign setup_wait = descriptor_step & desc_setup_wait;
  assign act_enqueue = (step == STEP_ACT) & ~act_stall & (frame_step ? (frame_data | frame_xfer) : (descriptor_step & desc_enqueue));

  // dispatch
  assign dispatch_read = entry_kind == MSG_READ;
  assign dispatch_send = entry_kind == MSG_SEND;
  assign dispatch_blocked = dispatch_read & (qps_open > {1'b0, qps_depth});
  assign dispatch_length = dispatch_read ? ctx_next : 32'(entry_bytes);
  assign dispatch_count = packets(dispatch_length, qps_mtu);
  assign dispatch_address = job_va + {32'd0, ctx_offset} - {32'd0, ctx_base};

  // last step
  assign apply_stall = (descriptor_step & desc_own & ~own_room) | (dispatch_step & entry_setup & ~own_room);
  assign apply_go = (step == STEP_APPLY) & ~apply_stall;
  assign op_done = descriptor_step & apply_go;
  assign send_refused = op_done & (desc_type == DIN_SEND) & (op_error == 4'd0) & (desc_code == ERR_QP_INVALID);
  assign queue_push = apply_go & enqueue;
  assign queue_pop = dispatch_step & apply_go;
  assign qp_first = op_done & desc_setup_now & ~sel_valid;
  assign block_set = dispatch_step & (step == STEP_DECIDE) & dispatch_blocked;
  assign block_clear = op_done & (desc_type == DIN_READ_DONE) & (desc_code == 4'd0);
  assign pool_insert = op_done & setup_wait;
  assign pool_release = queue_pop & entry_setup;
  assign dlid_write = (op_done & desc_setup_now) | pool_release;
  assign dlid_value = dispatch_step ? pool_dlid[pool_found] : desc_dlid;
  assign send_push = queue_pop & dispatch_send;

  always_comb begin
    own_push = 1'b0;
    own_error = 1'b1;
    own_code = desc_code;
    own_exchange = 8'd0;
    own_qp = desc_target_qp;
    own_r_ctl = 8'd0;
    own_seq_cnt = 16'd0;
    own_ox_id = 16'd0;
    if (frame_step) begin
      own_push = (step == STEP_ACT) & ~frame_pass & ~act_stall;
      own_code = frame_code;
      own_exchange = hdr_ox_id[7:0];
      own_qp = 7'd0;
      own_r_ctl = hdr_r_ctl;
      own_seq_cnt = hdr_seq_cnt;
      own_ox_id = hdr_ox_id;
    end else if (descriptor_step) begin
      own_push = op_done & desc_own;
      own_error = desc_code != 4'd0;
      if (desc_type == DIN_EXCH_SETUP || desc_type == DIN_EXCH_CLOSE) begin
        own_exchange = desc_exchange;
      end
      if (!(desc_type inside {DIN_QP_SETUP, DIN_EXCH_SETUP, DIN_READ_DONE, DIN_SEND})) begin
        own_qp = 7'd0;
      end
    end else begin
      own_push = apply_go & entry_setup;
      own_error = 1'b0;
      own_qp = 7'(sel_qp);
    end
  end

  // memory port registers
  always_ff @(posedge clk_q) begin
    if (reset_state) begin
      ctx_ce <= 4'b0000;
      ctx_we <= 4'b0000;
      ord_ce <= 1'b0;
      ord_we <= 1'b0;
      qps_re <= 1'b0;
      qps_we <= 1'b0;
    end else begin
      ctx_ce <= 4'b0000;
      ctx_we <= 4'b0000;
      ord_ce <= 1'b0;
      ord_we <= 1'b0;
      qps_re <= 1'b0;
      qps_we <= 1'b0;
      if (pick_frame) begin
        ctx_ce <= 4'b1110;
        ord_ce <= 1'b1;
      end
      if (pick_dispatch) begin
        ord_ce <= 1'b1;
        qps_re <= 1'b1;
      end
      if (pick_descriptor) begin
        ord_ce <= qp_valid[op_qp] & queue_busy[op_qp];
        qps_re <= desc_type == DIN_READ_DONE;
      end
      if (frame_step && step == STEP_DECIDE) begin
        ord_ce <= frame_known & queue_busy[op_qp];
      end
      if (dispatch_step && step == STEP_DECIDE && !dispatch_blocked && !dispatch_send) begin
        ctx_ce <= dispatch_read ? 4'b1111 : 4'b1011;
      end
      if (frame_step && step == STEP_ACT && !act_stall && (frame_data || frame_xfer)) begin
        ctx_ce <= 4'b1100;
        ctx_we <= 4'b1100;
      end
      if (descriptor_step && step == STEP_ACT && desc_type == DIN_EXCH_SETUP && op_error == 4'd0 && sel_valid) begin
        ctx_ce <= 4'b1111;
        ctx_we <= 4'b1111;
      end
      if (act_enqueue) begin
        ord_ce <= 1'b1;
        ord_we <= 1'b1;
      end
      if (apply_go && ((enqueue && sel_busy) || setup_wait)) begin
        ord_ce <= 1'b1;
        ord_we <= 1'b1;
      end
      if (apply_go && dispatch_step) begin
        ctx_ce <= dispatch_read ? 4'b0100 : (dispatch_send ? 4'b0000 : 4'b1000);
        ctx_we <= dispatch_read ? 4'b0100 : (dispatch_send ? 4'b0000 : 4'b1000);
        ord_ce <= dispatch_read;
        ord_we <= dispatch_read;
        qps_we <= 1'b1;
      end
      if (op_done && (desc_setup_now || (block_clear && sel_valid && qps_open != 4'd0))) begin
        qps_we <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_q) begin
    if (pick_frame) begin
      ctx_addr <= hdr_ox_id[7:0];
    end
    if (dispatch_step && step == STEP_DECIDE) begin
      ctx_addr <= entry_exchange;
    end
    if (descriptor_step && step == STEP_ACT) begin
      ctx_addr <= desc_exchange;
    end

    if (pick_frame) begin
      ord_addr <= {1'b1, read_list};
    end
    if (pick_dispatch) begin
      ord_addr <= queue_head[op_qp];
    end
    if (pick_descriptor || (frame_step && step == STEP_DECIDE)) begin
      ord_addr <= queue_tail[op_qp];
    end
    if (step == STEP_ACT) begin
      ord_addr <= op_slot;
    end
    if (step == STEP_APPLY) begin
      ord_addr <= dispatch_step ? op_slot : sel_tail;
    end

    if (step == STEP_PICK) begin
      qps_addr <= 6'(op_qp);
    end
  end

  // per-QP word
  // the open READ count and the write masks change under more conditions
  // than the rest, and are too narrow to gate
  assign qps_load = (descriptor_step & (step == STEP_LINK)) | (dispatch_step & (step == STEP_CAPTURE));
  assign qps_setup = op_done & desc_setup_now;
  assign qps_attr_load = queue_pop & entry_setup;

  always_comb begin
    qps_psn_next = qps_rdata[23:0];
    qps_attr_next = qps_rdata[61:28];
    if (qps_setup) begin
      qps_psn_next = op_word[23:0];
      qps_attr_next = {desc_sl, desc_depth, desc_mtu, desc_dqpn};
    end
    if (queue_pop) begin
      qps_psn_next = qps_psn + dispatch_count[23:0];
    end
    if (qps_attr_load) begin
      qps_attr_next = {pool_sl[pool_found], pool_depth[pool_found], pool_mtu[pool_found], pool_dqpn[pool_found]};
    end
  end

  fcib_cg #(.SLICES(1)) u_cg_qps_psn (.clk(clk_q), .en(qps_load | qps_setup | queue_pop), .se(scan_en), .gclk(gclk_qps_psn));
  fcib_cg #(.SLICES(2)) u_cg_qps_attr (.clk(clk_q), .en(qps_load | qps_setup | qps_attr_load), .se(scan_en), .gclk(gclk_qps_attr));

  always_ff @(posedge gclk_qps_psn[0]) begin
    qps_word[23:0] <= qps_psn_next;
  end

  always_ff @(posedge gclk_qps_attr[0]) begin
    qps_word[51:28] <= qps_attr_next[51:28];
  end

  always_ff @(posedge gclk_qps_attr[1]) begin
    qps_word[61:52] <= qps_attr_next[61:52];
  end

  always_ff @(posedge clk_q) begin
    if (qps_load) begin
      qps_word[27:24] <= qps_rdata[27:24];
    end
    if (qps_setup) begin
      qps_word[27:24] <= 4'd0;
      qps_mask_count <= ~sel_valid;
      qps_mask_attr <= 1'b1;
    end
    if (op_done && block_clear) begin
      qps_word[27:24] <= qps_open - 4'd1;
      qps_mask_count <= 1'b1;
      qps_mask_attr <= 1'b0;
    end
    if (queue_pop) begin
      qps_word[27:24] <= qps_open + {3'd0, dispatch_read};
      qps_mask_count <= 1'b1;
      qps_mask_attr <= 1'b1;
    end
  end

  // context row, read and then written back
  // the fields that a frame or a dispatch updates have gates of their own,
  // and the READ flag is too narrow to gate
  assign row_load = (frame_step & (step == STEP_CAPTURE)) | (dispatch_step & (step == STEP_LINK));
  assign row_setup = descriptor_step & (step == STEP_ACT);
  assign row_data = frame_step & (step == STEP_ACT) & frame_data;
  assign row_xfer = frame_step & (step == STEP_ACT) & frame_xfer;

  always_comb begin
    ctx_expected_new = ctx_rdata[2][47:32];
    ctx_next_new = ctx_rdata[3][31:0];
    ctx_offset_new = ctx_rdata[3][63:32];
    if (row_data) begin
      ctx_expected_new = ctx_expected + 16'd1;
      ctx_next_new = ctx_next + 32'(frame_bytes);
    end
    if (row_xfer) begin
      ctx_next_new = hdr_xfer_len;
      ctx_offset_new = hdr_xfer_ro;
    end
    if (row_setup) begin
      ctx_expected_new = 16'd0;
      ctx_next_new = op_word[31:0];
      ctx_offset_new = op_word[31:0];
    end
    if (queue_pop && !dispatch_read) begin
      ctx_offset_new = ctx_offset + 32'(entry_bytes);
    end
  end

  fcib_cg #(.SLICES(4)) u_cg_row (.clk(clk_q), .en(row_load | row_setup), .se(scan_en), .gclk(gclk_row));

  always_ff @(posedge gclk_row[0]) begin
    row1[31:0] <= row_setup ? op_word[31:0] : ctx_rdata[1][31:0];
  end

  always_ff @(posedge gclk_row[1]) begin
    row1[63:32] <= row_setup ? op_word[95:64] : ctx_rdata[1][63:32];
  end

  always_ff @(posedge gclk_row[2]) begin
    row2[31:0] <= row_setup ? op_word[63:32] : ctx_rdata[2][31:0];
  end

  always_ff @(posedge gclk_row[3]) begin
    row2[55:48] <= row_setup ? {op_word[108], op_word[115:109]} : ctx_rdata[2][55:48];
  end

  fcib_cg #(.SLICES(1)) u_cg_row_expected (.clk(clk_q), .en(row_load | row_setup | row_data), .se(scan_en), .gclk(gclk_row_expected));
  fcib_cg #(.SLICES(1)) u_cg_row_next (.clk(clk_q), .en(row_load | row_setup | row_data | row_xfer), .se(scan_en), .gclk(gclk_row_next));
  fcib_cg #(.SLICES(1)) u_cg_row_offset (.clk(clk_q), .en(row_load | row_setup | row_xfer | (queue_pop & ~dispatch_read)), .se(scan_en), .gclk(gclk_row_offset));

  always_ff @(posedge gclk_row_expected[0]) begin
    row2[47:32] <= ctx_expected_new;
  end

  always_ff @(posedge gclk_row_next[0]) begin
    row3[31:0] <= ctx_next_new;
  end

  always_ff @(posedge gclk_row_offset[0]) begin
    row3[63:32] <= ctx_offset_new;
  end

  always_ff @(posedge clk_q) begin
    if (row_load) begin
      row2[56] <= ctx_rdata[2][56];
    end
    if (row_xfer) begin
      row2[56] <= 1'b1;
    end
    if (row_setup || read_returned) begin
      row2[56] <= 1'b0;
    end
  end

  // slot of the operation
  always_ff @(posedge clk_q) begin
    if (step == STEP_PICK) begin
      enqueue <= 1'b0;
    end
    if (act_enqueue) begin
      enqueue <= 1'b1;
    end
    if (frame_step && step == STEP_DECIDE) begin
      op_slot <= (hdr_kind == HDR_XFER) ? {1'b1, read_slot} : {1'b0, frec_page};
    end
    if (pick_descriptor) begin
      op_slot <= {5'b01111, op_credit};
    end
    if (pick_dispatch) begin
      op_slot <= queue_head[op_qp];
    end
  end

  // queue pair state
  always_ff @(posedge clk_q) begin
    if (reset_state) begin
      qp_valid <= '0;
      queue_busy <= '0;
      read_blocked <= '0;
    end else begin
      for (int q = 0; q < NUM_QP; q++) begin
        if (sel_qp == QP_INDEX'(q)) begin
          if (qp_first) begin
            qp_valid[q] <= 1'b1;
          end
          if (queue_push) begin
            queue_busy[q] <= 1'b1;
          end
          if (queue_pop) begin
            queue_busy[q] <= ~sel_last;
          end
          if (block_set) begin
            read_blocked[q] <= 1'b1;
          end
          if (block_clear) begin
            read_blocked[q] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar q = 0; q < NUM_QP; q++) begin : g_qp
    logic       selected;
    logic [0:0] gclk_tail;
    logic [0:0] gclk_head;
    logic [0:0] gclk_dlid;

    assign selected = sel_qp == QP_INDEX'(q);

    fcib_cg #(.SLICES(1)) u_cg_queue_tail (.clk(clk_q), .en(selected & queue_push), .se(scan_en), .gclk(gclk_tail));
    fcib_cg #(.SLICES(1)) u_cg_queue_head (.clk(clk_q), .en(selected & ((queue_push & ~sel_busy) | queue_pop)), .se(scan_en), .gclk(gclk_head));
    fcib_cg #(.SLICES(1)) u_cg_qp_dlid (.clk(clk_q), .en(selected & dlid_write), .se(scan_en), .gclk(gclk_dlid));

    always_ff @(posedge gclk_tail[0]) begin
      queue_tail[q] <= op_slot;
    end

    always_ff @(posedge gclk_head[0]) begin
      queue_head[q] <= queue_push ? op_slot : entry_next;
    end

    always_ff @(posedge gclk_dlid[0]) begin
      qp_dlid[q] <= dlid_value;
    end
  end

  // waiting set-ups
  always_ff @(posedge clk_q) begin
    if (reset_state) begin
      pool_valid <= '0;
    end else begin
      if (pool_insert) begin
        pool_valid[pool_free] <= 1'b1;
      end
      if (pool_release) begin
        pool_valid[pool_found] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < POOL; i++) begin : g_pool
    logic [1:0] gclk_pool;

    fcib_cg #(.SLICES(2)) u_cg_pool (.clk(clk_q), .en(pool_insert & (pool_free == 2'(i))), .se(scan_en), .gclk(gclk_pool));

    always_ff @(posedge gclk_pool[0]) begin
      pool_qp[i] <= sel_qp;
      pool_dqpn[i] <= desc_dqpn;
    end

    always_ff @(posedge gclk_pool[1]) begin
      pool_dlid[i] <= desc_dlid;
      pool_sl[i] <= desc_sl;
      pool_mtu[i] <= desc_mtu;
      pool_depth[i] <= desc_depth;
    end
  end

  // exchanges and READ slots
  assign read_taken = frame_step & (step == STEP_ACT) & ~act_stall & frame_xfer;
  assign read_returned = queue_pop & dispatch_read;

  always_ff @(posedge clk_q) begin
    if (read_taken && read_listed != 8'd0) begin
      read_list <= entry_next[6:0];
    end
    if (read_returned) begin
      read_list <= op_slot[6:0];
    end
  end

  always_ff @(posedge clk_q) begin
    if (reset_state) begin
      exchange_valid <= '0;
    end else begin
      if (op_done && desc_type == DIN_EXCH_SETUP && desc_code == 4'd0) begin
        exchange_valid[desc_exchange] <= 1'b1;
      end
      if (op_done && desc_type == DIN_EXCH_CLOSE && desc_code == 4'd0) begin
        exchange_valid[desc_exchange] <= 1'b0;
      end
    end
  end

  // these counters reset on reset_state, the clk_q copy of rst_q, so that is
  // the reset term of their gates
  fcib_cg #(.SLICES(1)) u_cg_read_fresh (.clk(clk_q), .en(reset_state | (read_taken & (read_listed == 8'd0))), .se(scan_en), .gclk(gclk_read_fresh));
  fcib_cg #(.SLICES(1)) u_cg_read_listed (.clk(clk_q), .en(reset_state | (read_taken & (read_listed != 8'd0)) | read_returned), .se(scan_en), .gclk(gclk_read_listed));

  always_ff @(posedge gclk_read_fresh[0]) begin
    if (reset_state) begin
      read_fresh <= 8'd0;
    end else begin
      read_fresh <= read_fresh + 8'd1;
    end
  end

  always_ff @(posedge gclk_read_listed[0]) begin
    if (reset_state) begin
      read_listed <= 8'd0;
    end else if (read_returned) begin
      read_listed <= read_listed + 8'd1;
    end else begin
      read_listed <= read_listed - 8'd1;
    end
  end

  // record handshakes
  always_ff @(posedge clk_q) begin
    if (reset_ports) begin
      hdr_ready <= 1'b0;
      frec_ready <= 1'b0;
      ev_drop <= 1'b0;
    end else begin
      hdr_ready <= frame_step & (step == STEP_LINK);
      frec_ready <= frame_step & (step == STEP_LINK) & frame_stored;
      ev_drop <= frame_step & (step == STEP_ACT) & ~act_stall & ~frame_pass;
    end
  end

  // packet job
  // job_ready comes from a clk_f register with one clk_f period to spare, so
  // only the job register looks at it and operations wait on job_valid
  always_ff @(posedge clk_q) begin
    if (reset_ports) begin
      job_valid <= 1'b0;
    end else if ((frame_step && step == STEP_ACT && !act_stall && frame_job) || queue_pop) begin
      job_valid <= 1'b1;
    end else if (job_ready) begin
      job_valid <= 1'b0;
    end
  end

  // COPY and SEND jobs carry no RETH, so their word is held in the RETH
  // registers, zero for a SEND
  assign job_word = {3'b001, job_kind[0], 1'b0, job_qp, job_dma_len[19:0], job_rkey, job_va};

  assign job_frame = frame_step & (step == STEP_ACT) & ~act_stall & frame_job;
  assign job_load = job_frame | queue_pop;

  always_comb begin
    job_kind_next = frame_pass ? JOB_COPY : JOB_DROP;
    job_page_next = frec_page;
    job_bytes_next = frame_stored ? frame_bytes : 12'd0;
    job_qp_next = {hdr_port, 4'd0};
    job_va_next = {hdr_seq_id, hdr_seq_cnt, hdr_ox_id, 8'd0, hdr_rx_id};
    job_rkey_next = {hdr_type, hdr_f_ctl};
    job_dma_len_next = {12'd0, frame_stored ? frame_bytes : 12'd0, hdr_r_ctl};
    if (dispatch_step && step == STEP_LINK) begin
      job_va_next = ctx_rdata[0];
    end
    if (queue_pop) begin
      job_kind_next = dispatch_read ? JOB_READ : (dispatch_send ? JOB_SEND : JOB_WRITE);
      job_page_next = op_slot[6:0];
      job_bytes_next = dispatch_read ? 12'd0 : entry_bytes;
      job_qp_next = 7'(sel_qp);
      job_va_next = dispatch_send ? 64'd0 : dispatch_address;
      job_rkey_next = dispatch_send ? 32'd0 : ctx_rkey;
      job_dma_len_next = dispatch_send ? 32'd0 : dispatch_length;
    end
  end

  fcib_cg #(.SLICES(1)) u_cg_job_dlid (.clk(clk_q), .en((step == STEP_PICK) & ~job_valid), .se(scan_en), .gclk(gclk_job_dlid));

  always_ff @(posedge gclk_job_dlid[0]) begin
    job_dlid <= qp_dlid[op_qp];
  end

  fcib_cg #(.SLICES(3)) u_cg_job (.clk(clk_q), .en(job_load), .se(scan_en), .gclk(gclk_job));

  always_ff @(posedge gclk_job[0]) begin
    job_kind <= job_kind_next;
    job_page <= job_page_next;
    job_bytes <= job_bytes_next;
    job_qp <= job_qp_next;
  end

  always_ff @(posedge gclk_job[1]) begin
    job_rkey <= job_rkey_next;
  end

  always_ff @(posedge gclk_job[2]) begin
    job_dma_len <= job_dma_len_next;
  end

  fcib_cg #(.SLICES(2)) u_cg_job_va (.clk(clk_q), .en(job_load | (dispatch_step & (step == STEP_LINK))), .se(scan_en), .gclk(gclk_job_va));

  for (genvar s = 0; s < 2; s++) begin : g_job_va
    always_ff @(posedge gclk_job_va[s]) begin
      job_va[32*s +: 32] <= job_va_next[32*s +: 32];
    end
  end

  fcib_cg #(.SLICES(3)) u_cg_job_dispatch (.clk(clk_q), .en(queue_pop), .se(scan_en), .gclk(gclk_job_dispatch));

  always_ff @(posedge gclk_job_dispatch[0]) begin
    job_psn <= qps_psn;
  end

  always_ff @(posedge gclk_job_dispatch[1]) begin
    job_dqpn <= qps_dqpn;
  end

  always_ff @(posedge gclk_job_dispatch[2]) begin
    job_count <= dispatch_count[11:0];
    job_mtu <= qps_mtu;
    job_sl <= qps_sl;
  end

  // descriptor ports
  fcib_xqe_dsc_in #(
    .NUM_QP (NUM_QP)
  ) u_dsc_in (
    .clk_q            (clk_q),
    .scan_en          (scan_en),
    .rst_ports        (reset_ports),
    .rst_state        (reset_state),
    .dsc_in_valid     (dsc_in_valid),
    .dsc_in_ready     (dsc_in_ready),
    .dsc_in_data      (dsc_in_data),
    .swr_valid        (swr_valid),
    .swr_ready        (swr_ready),
    .swr_page         (swr_page),
    .swr_beat         (swr_beat),
    .swr_data         (swr_data),
    .op_valid         (op_valid),
    .op_done          (op_done),
    .op_word          (op_word),
    .op_address       (op_address),
    .op_error         (op_error),
    .op_credit        (op_credit),
    .send_refused     (send_refused),
    .send_done        (send_done),
    .send_done_credit (send_done_credit)
  );

  fcib_xqe_dsc_out u_dsc_out (
    .clk_q            (clk_q),
    .scan_en          (scan_en),
    .rst_ports        (reset_ports),
    .rst_state        (reset_state),
    .pdsc_valid       (pdsc_valid),
    .pdsc_ready       (pdsc_ready),
    .pdsc_data        (pdsc_data),
    .pdsc_last        (pdsc_last),
    .own_push         (own_push),
    .own_error        (own_error),
    .own_code         (own_code),
    .own_exchange     (own_exchange),
    .own_qp           (own_qp),
    .own_r_ctl        (own_r_ctl),
    .own_seq_cnt      (own_seq_cnt),
    .own_ox_id        (own_ox_id),
    .own_room         (own_room),
    .send_push        (send_push),
    .send_push_credit (op_slot[2:0]),
    .send_done        (send_done),
    .send_done_credit (send_done_credit),
    .dsc_out_valid    (dsc_out_valid),
    .dsc_out_ready    (dsc_out_ready),
    .dsc_out_data     (dsc_out_data),
    .ev_error         (ev_error)
  );

endmodule
