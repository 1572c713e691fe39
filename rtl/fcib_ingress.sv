module fcib_ingress
  import fcib_pkg::*;
(
  input  logic         clk_h,
  input  logic         scan_en,
  input  logic         rst_h,
  input  logic         hq_phase,
  input  logic         cfg_enable,

  input  logic         fc_valid,
  input  logic [511:0] fc_data,
  input  logic         fc_sof,
  input  logic         fc_eof,
  input  logic [5:0]   fc_bytes,
  input  logic [2:0]   fc_port,
  input  logic         fc_err,
  output logic         fc_ready,

  input  logic         stg_room,
  output logic         ing_valid,
  output logic [511:0] ing_data,
  output logic         ing_sof,
  output logic         ing_eof,
  output logic [6:0]   ing_bytes,
  output logic [7:0]   ing_strip,
  output logic         ing_abort,

  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [1:0]   hdr_kind,
  output logic [3:0]   hdr_err,
  output logic         hdr_stored,
  output logic [2:0]   hdr_port,
  output logic [7:0]   hdr_r_ctl,
  output logic [7:0]   hdr_type,
  output logic [23:0]  hdr_f_ctl,
  output logic [7:0]   hdr_seq_id,
  output logic [15:0]  hdr_seq_cnt,
  output logic [15:0]  hdr_ox_id,
  output logic [15:0]  hdr_rx_id,
  output logic [31:0]  hdr_param,
  output logic [31:0]  hdr_xfer_ro,
  output logic [31:0]  hdr_xfer_len,
  output logic [11:0]  hdr_bytes,

  output logic         ev_frame_in
);

  localparam int RECORDS = 4;
  localparam int MAX_FRAME = MAX_DATA_FIELD + 24;
  localparam int BEAT_LIMIT = (MAX_FRAME + 63) / 64;

  // pin registers
  logic         pin_valid;
  logic         pin_ready;
  logic [511:0] pin_data;
  logic         pin_sof;
  logic         pin_eof;
  logic [5:0]   pin_bytes;
  logic [2:0]   pin_port;
  logic         pin_err;

  always_ff @(posedge clk_h) begin
    pin_data <= fc_data;
    pin_sof <= fc_sof;
    pin_eof <= fc_eof;
    pin_bytes <= fc_bytes;
    pin_port <= fc_port;
    pin_err <= fc_err;
  end

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= fc_valid;
      pin_ready <= fc_ready;
    end
  end

  // settings from the other clocks
  logic enable_q;
  logic room_q;

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      enable_q <= 1'b0;
      room_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
      room_q <= stg_room;
    end
  end

  // record queue pointers
  logic [1:0] record_head;
  logic [1:0] record_tail;
  logic [2:0] record_done;
  logic [2:0] slots_used;
  logic       record_pop;

  assign record_pop = hq_phase & (~hdr_valid | hdr_ready) & (record_done != 3'd0);

  // fc_ready looks at the beat on the pins at this edge, so that it can fall
  // right behind a last beat and never inside a frame
  logic       pin_inside;
  logic       pin_take;
  logic       pin_start;
  logic       inside_next;
  logic [2:0] slots_kept;
  logic       open_next;

  assign pin_take = fc_valid & fc_ready;
  assign pin_start = pin_take & fc_sof;
  assign inside_next = pin_take ? ~fc_eof : pin_inside;
  assign slots_kept = slots_used - {2'b00, record_pop};
  assign open_next = enable_q & room_q & (pin_start ? (slots_kept < 3'(RECORDS - 1)) : (slots_kept < 3'(RECORDS)));

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      fc_ready <= 1'b0;
      pin_inside <= 1'b0;
      slots_used <= 3'd0;
    end else begin
      fc_ready <= inside_next | open_next;
      pin_inside <= inside_next;
      slots_used <= slots_kept + {2'b00, pin_start};
    end
  end

  // beat in the parse stage
  logic        take;
  logic        in_frame;
  logic        active;
  logic        first;
  logic        last;
  logic [5:0]  beat_count;
  logic [5:0]  beat_index;
  logic [6:0]  beat_bytes;
  logic [11:0] total;

  assign take = pin_valid & pin_ready;
  assign first = take & pin_sof;
  assign active = take & (pin_sof | in_frame);
  assign last = active & pin_eof;
  assign beat_index = pin_sof ? 6'd0 : beat_count;
  assign beat_bytes = (pin_eof && pin_bytes != 6'd0) ? {1'b0, pin_bytes} : 7'd64;
  assign total = {beat_index, 6'd0} + {5'd0, beat_bytes};

  // frame header
  logic [7:0] r_ctl;
  logic [7:0] fc_type;
  logic [7:0] df_ctl;
  logic [1:0] kind_now;
  logic [7:0] device_bytes;
  logic [7:0] strip_sof;

  assign r_ctl = pin_data[7:0];
  assign fc_type = pin_data[71:64];
  assign df_ctl = pin_data[111:104];

  always_comb begin
    if (r_ctl == 8'h01 && fc_type == 8'h08) begin
      kind_now = HDR_DATA;
    end else if (r_ctl == 8'h05 && fc_type == 8'h08) begin
      kind_now = HDR_XFER;
    end else begin
      kind_now = HDR_OTHER;
    end
  end

  always_comb begin
    case (df_ctl[1:0])
      2'd0: device_bytes = 8'd0;
      2'd1: device_bytes = 8'd16;
      2'd2: device_bytes = 8'd32;
      default: device_bytes = 8'd64;
    endcase
  end

  assign strip_sof = 8'd24 + (df_ctl[5] ? 8'd16 : 8'd0) + (df_ctl[4] ? 8'd32 : 8'd0) + device_bytes;

  // frame state
  logic [7:0] frame_strip;
  logic       frame_forward;
  logic       frame_unsupported;
  logic       frame_oversize;
  logic [7:0] strip_now;
  logic       forward_now;
  logic       unsupported_now;
  logic       oversize_now;
  logic       oversize_any;
  logic       bad_now;
  logic       send_beat;
  logic       send_abort;

  assign strip_now = pin_sof ? strip_sof : frame_strip;
  assign unsupported_now = pin_sof ? df_ctl[6] : frame_unsupported;
  assign forward_now = pin_sof ? (kind_now != HDR_XFER && !df_ctl[6]) : frame_forward;
  assign oversize_now = total > 12'(MAX_FRAME);
  assign oversize_any = oversize_now | (~pin_sof & frame_oversize);
  assign bad_now = oversize_now | (pin_eof & (pin_err | total <= {4'd0, strip_now}));
  assign send_beat = active & forward_now & ~bad_now;
  assign send_abort = active & forward_now & bad_now & ~pin_sof;

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      in_frame <= 1'b0;
    end else if (active) begin
      in_frame <= ~pin_eof;
    end
  end

  // frame registers
  logic [0:0] gclk_frame;
  fcib_cg #(.SLICES(1)) u_cg_frame (.clk(clk_h), .en(active), .se(scan_en), .gclk(gclk_frame));

  always_ff @(posedge gclk_frame[0]) begin
    beat_count <= (beat_index == 6'(BEAT_LIMIT)) ? beat_index : beat_index + 6'd1;
    frame_strip <= strip_now;
    frame_unsupported <= unsupported_now;
    frame_forward <= forward_now & ~bad_now;
    frame_oversize <= oversize_any;
  end

  // beats to staging
  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      ing_valid <= 1'b0;
    end else begin
      ing_valid <= send_beat | send_abort;
    end
  end

  always_ff @(posedge clk_h) begin
    ing_data <= pin_data;
    ing_sof <= pin_sof;
    ing_eof <= pin_eof | send_abort;
    ing_abort <= send_abort;
    ing_bytes <= beat_bytes;
    ing_strip <= strip_now;
  end

  // record fields
  logic [3:0]  error_now;
  logic [11:0] payload_now;
  logic [63:0] head_bytes;

  always_comb begin
    if (pin_err) begin
      error_now = ERR_FC_ERR;
    end else if (unsupported_now) begin
      error_now = ERR_UNSUPPORTED;
    end else if (oversize_any || total < {4'd0, strip_now}) begin
      error_now = ERR_OVERSIZE;
    end else begin
      error_now = 4'd0;
    end
  end

  assign payload_now = (error_now == 4'd0) ? total - {4'd0, strip_now} : 12'd0;

  // payload bytes 0 to 7 start 8 bytes into a 16-byte unit, so they never
  // cross a beat
  always_comb begin
    case (strip_now[5:4])
      2'd0: head_bytes = pin_data[64 +: 64];
      2'd1: head_bytes = pin_data[192 +: 64];
      2'd2: head_bytes = pin_data[320 +: 64];
      default: head_bytes = pin_data[448 +: 64];
    endcase
  end

  // record queue, written in place at the tail
  logic [RECORDS-1:0][1:0]  record_kind;
  logic [RECORDS-1:0][3:0]  record_err;
  logic [RECORDS-1:0]       record_stored;
  logic [RECORDS-1:0][2:0]  record_port;
  logic [RECORDS-1:0][7:0]  record_r_ctl;
  logic [RECORDS-1:0][7:0]  record_type;
  logic [RECORDS-1:0][23:0] record_f_ctl;
  logic [RECORDS-1:0][7:0]  record_seq_id;
  logic [RECORDS-1:0][15:0] record_seq_cnt;
  logic [RECORDS-1:0][15:0] record_ox_id;
  logic [RECORDS-1:0][15:0] record_rx_id;
  logic [RECORDS-1:0][31:0] record_param;
  logic [RECORDS-1:0][31:0] record_xfer_ro;
  logic [RECORDS-1:0][31:0] record_xfer_len;
  logic [RECORDS-1:0][11:0] record_bytes;

  logic xfer_now;

  assign xfer_now = first | (active & (beat_index == {4'd0, strip_now[7:6]}));

  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    logic       header_load;
    logic       xfer_load;
    logic       result_load;
    logic [4:0] gclk_record_header;
    logic [1:0] gclk_record_xfer;
    logic [0:0] gclk_record_result;

    assign header_load = first & (record_tail == 2'(r));
    assign xfer_load = xfer_now & (record_tail == 2'(r));
    assign result_load = last & (record_tail == 2'(r));

    // header fields
    fcib_cg #(.SLICES(5)) u_cg_record_header (.clk(clk_h), .en(header_load), .se(scan_en), .gclk(gclk_record_header));

    always_ff @(posedge gclk_record_header[0]) begin
      record_kind[r] <= kind_now;
      record_port[r] <= pin_port;
      record_r_ctl[r] <= r_ctl;
      record_type[r] <= fc_type;
    end

    always_ff @(posedge gclk_record_header[1]) begin
      record_f_ctl[r] <= {pin_data[79:72], pin_data[87:80], pin_data[95:88]};
    end

    always_ff @(posedge gclk_record_header[2]) begin
      record_seq_id[r] <= pin_data[103:96];
      record_seq_cnt[r] <= {pin_data[119:112], pin_data[127:120]};
    end

    always_ff @(posedge gclk_record_header[3]) begin
      record_ox_id[r] <= {pin_data[135:128], pin_data[143:136]};
      record_rx_id[r] <= {pin_data[151:144], pin_data[159:152]};
    end

    always_ff @(posedge gclk_record_header[4]) begin
      record_param[r] <= {pin_data[167:160], pin_data[175:168], pin_data[183:176], pin_data[191:184]};
    end

    // payload bytes 0 to 7
    fcib_cg #(.SLICES(2)) u_cg_record_xfer (.clk(clk_h), .en(xfer_load), .se(scan_en), .gclk(gclk_record_xfer));

    always_ff @(posedge gclk_record_xfer[0]) begin
      record_xfer_ro[r] <= {head_bytes[7:0], head_bytes[15:8], head_bytes[23:16], head_bytes[31:24]};
    end

    always_ff @(posedge gclk_record_xfer[1]) begin
      record_xfer_len[r] <= {head_bytes[39:32], head_bytes[47:40], head_bytes[55:48], head_bytes[63:56]};
    end

    // frame result
    fcib_cg #(.SLICES(1)) u_cg_record_result (.clk(clk_h), .en(result_load), .se(scan_en), .gclk(gclk_record_result));

    always_ff @(posedge gclk_record_result[0]) begin
      record_err[r] <= error_now;
      record_stored[r] <= send_beat;
      record_bytes[r] <= payload_now;
    end
  end

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      record_tail <= 2'd0;
      record_head <= 2'd0;
      record_done <= 3'd0;
    end else begin
      if (last) begin
        record_tail <= record_tail + 2'd1;
      end
      if (record_pop) begin
        record_head <= record_head + 2'd1;
      end
      record_done <= record_done + {2'b00, last} - {2'b00, record_pop};
    end
  end

  // header record toward the engine, changed only at clk_q edges
  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      hdr_valid <= 1'b0;
    end else if (hq_phase && (!hdr_valid || hdr_ready)) begin
      hdr_valid <= record_done != 3'd0;
    end
  end

  always_ff @(posedge clk_h) begin
    if (record_pop) begin
      hdr_kind <= record_kind[record_head];
      hdr_err <= record_err[record_head];
      hdr_stored <= record_stored[record_head];
      hdr_port <= record_port[record_head];
      hdr_r_ctl <= record_r_ctl[record_head];
      hdr_type <= record_type[record_head];
      hdr_f_ctl <= record_f_ctl[record_head];
      hdr_seq_id <= record_seq_id[record_head];
      hdr_seq_cnt <= record_seq_cnt[record_head];
      hdr_ox_id <= record_ox_id[record_head];
      hdr_rx_id <= record_rx_id[record_head];
      hdr_param <= record_param[record_head];
      hdr_xfer_ro <= record_xfer_ro[record_head];
      hdr_xfer_len <= record_xfer_len[record_head];
      hdr_bytes <= record_bytes[record_head];
    end
  end

  // frame event
  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      ev_frame_in <= 1'b0;
    end else begin
      ev_frame_in <= last;
    end
  end

endmodule
