module fcib_xqe_dsc_out
  import fcib_pkg::*;
(
  input  logic         clk_q,
  input  logic         scan_en,
  input  logic         rst_ports,
  input  logic         rst_state,

  input  logic         pdsc_valid,
  output logic         pdsc_ready,
  input  logic [127:0] pdsc_data,
  input  logic         pdsc_last,

  input  logic         own_push,
  input  logic         own_error,
  input  logic [3:0]   own_code,
  input  logic [7:0]   own_exchange,
  input  logic [6:0]   own_qp,
  input  logic [7:0]   own_r_ctl,
  input  logic [15:0]  own_seq_cnt,
  input  logic [15:0]  own_ox_id,
  output logic         own_room,

  input  logic         send_push,
  input  logic [2:0]   send_push_credit,
  output logic         send_done,
  output logic [2:0]   send_done_credit,

  output logic         dsc_out_valid,
  input  logic         dsc_out_ready,
  output logic [127:0] dsc_out_data,

  output logic         ev_error
);

  logic         packet_take;
  logic         packet_first;
  logic         skid_full;
  logic         skid_full_next;
  logic         skid_last;
  logic         skid_send_done;
  logic [127:0] skid_word;
  logic [4:0]   gclk_skid;

  logic [1:0][59:0]  own_entry;
  logic         own_write;
  logic         own_read;
  logic [1:0]   own_count;
  logic [59:0]  own_head;
  logic [127:0] own_word;

  logic [2:0]   send_credit [8];
  logic [2:0]   send_write;
  logic [2:0]   send_read;

  logic         advance;
  logic         from_skid;
  logic         from_own;
  logic         from_packet;
  logic         in_descriptor;
  logic         out_is_error;
  logic         out_is_send_done;
  logic         packet_send_done;

  // words from the packet builder
  // a word that finds the output register busy waits in the skid register,
  // and ready stays up while the skid register is empty
  assign packet_take = pdsc_valid & pdsc_ready;
  assign packet_send_done = packet_first & (pdsc_data[127:124] == DOUT_SEND_DONE);
  assign skid_full_next = (skid_full & ~(advance & from_skid)) | (packet_take & ~(advance & from_packet));

  always_ff @(posedge clk_q) begin
    if (rst_ports) begin
      pdsc_ready <= 1'b0;
    end else begin
      pdsc_ready <= ~skid_full_next;
    end
  end

  always_ff @(posedge clk_q) begin
    if (rst_state) begin
      skid_full <= 1'b0;
      packet_first <= 1'b1;
    end else begin
      skid_full <= skid_full_next;
      if (packet_take) begin
        packet_first <= pdsc_last;
      end
    end
  end

  // the data registers load without looking at pdsc_valid, which arrives
  // late from clk_f; the valid flags say whether they hold a word
  fcib_cg #(.SLICES(5)) u_cg_skid (.clk(clk_q), .en(~skid_full), .se(scan_en), .gclk(gclk_skid));

  for (genvar s = 0; s < 4; s++) begin : g_skid
    always_ff @(posedge gclk_skid[s]) begin
      skid_word[26*s +: 26] <= pdsc_data[26*s +: 26];
    end
  end

  always_ff @(posedge gclk_skid[4]) begin
    skid_word[127:104] <= pdsc_data[127:104];
    skid_last <= pdsc_last;
    skid_send_done <= packet_send_done;
  end

  // send credits come back in the order the SEND jobs left, each as its
  // SEND_DONE transfers at dsc_out
  always_ff @(posedge clk_q) begin
    if (rst_state) begin
      send_write <= 3'd0;
      send_read <= 3'd0;
      send_done <= 1'b0;
    end else begin
      send_done <= 1'b0;
      if (send_push) begin
        send_write <= send_write + 3'd1;
      end
      if (dsc_out_valid && dsc_out_ready && out_is_send_done) begin
        send_read <= send_read + 3'd1;
        send_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_q) begin
    if (send_push) begin
      send_credit[send_write] <= send_push_credit;
    end
    send_done_credit <= send_credit[send_read];
  end

  // own descriptors
  assign own_room = own_count != 2'd2;
  assign own_head = own_entry[own_read];

  always_ff @(posedge clk_q) begin
    if (rst_state) begin
      own_write <= 1'b0;
      own_read <= 1'b0;
      own_count <= 2'd0;
    end else begin
      own_write <= own_write ^ own_push;
      own_read <= own_read ^ (advance & from_own);
      own_count <= own_count + {1'b0, own_push} - {1'b0, advance & from_own};
    end
  end

  // own entries, a gate a row
  for (genvar e = 0; e < 2; e++) begin : g_own_entry
    logic [1:0] gclk_own_entry;

    fcib_cg #(.SLICES(2)) u_cg_own_entry (.clk(clk_q), .en(own_push & (own_write == 1'(e))), .se(scan_en), .gclk(gclk_own_entry));

    always_ff @(posedge gclk_own_entry[0]) begin
      own_entry[e][31:0] <= {own_seq_cnt, own_ox_id};
    end

    always_ff @(posedge gclk_own_entry[1]) begin
      own_entry[e][59:32] <= {own_error, own_code, own_exchange, own_qp, own_r_ctl};
    end
  end

  always_comb begin
    own_word = 128'd0;
    if (own_head[59]) begin
      own_word[127:124] = DOUT_ERROR;
      own_word[123:120] = own_head[58:55];
      own_word[119:112] = own_head[54:47];
      own_word[111:105] = own_head[46:40];
      own_word[103:96] = own_head[39:32];
      own_word[95:80] = own_head[31:16];
      own_word[79:64] = own_head[15:0];
    end else begin
      own_word[127:124] = DOUT_SETUP_DONE;
      own_word[122:116] = own_head[46:40];
    end
  end

  // output registers
  // dsc_out_ready goes straight to the load of the output registers, because
  // with a registered ready the handshake could not tell whether the word at
  // the pins was taken at this edge
  assign advance = ~dsc_out_valid | dsc_out_ready;
  assign from_skid = skid_full;
  assign from_own = ~skid_full & ~in_descriptor & (own_count != 2'd0);
  assign from_packet = ~skid_full & ~from_own & packet_take;

  always_ff @(posedge clk_q) begin
    if (rst_ports) begin
      dsc_out_valid <= 1'b0;
      ev_error <= 1'b0;
    end else begin
      ev_error <= dsc_out_valid & dsc_out_ready & out_is_error;
      if (advance) begin
        dsc_out_valid <= from_skid | from_own | from_packet;
      end
    end
  end

  always_ff @(posedge clk_q) begin
    if (rst_state) begin
      in_descriptor <= 1'b0;
    end else if (advance && from_skid) begin
      in_descriptor <= ~skid_last;
    end else if (advance && from_packet) begin
      in_descriptor <= ~pdsc_last;
    end
  end

  always_ff @(posedge clk_q) begin
    if (advance) begin
      out_is_error <= from_own & own_head[59];
      out_is_send_done <= from_skid ? skid_send_done : from_packet & packet_send_done;
    end
    if (advance) begin
      if (from_skid) begin
        dsc_out_data <= skid_word;
      end else if (from_own) begin
        dsc_out_data <= own_word;
      end else begin
        dsc_out_data <= pdsc_data;
      end
    end
  end

endmodule
