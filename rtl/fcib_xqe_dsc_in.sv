module fcib_xqe_dsc_in
  import fcib_pkg::*;
#(
  parameter int NUM_QP = 64
) (
  input  logic         clk_q,
  input  logic         scan_en,
  input  logic         rst_ports,
  input  logic         rst_state,

  input  logic         dsc_in_valid,
  output logic         dsc_in_ready,
  input  logic [127:0] dsc_in_data,

  output logic         swr_valid,
  input  logic         swr_ready,
  output logic [6:0]   swr_page,
  output logic [2:0]   swr_beat,
  output logic [255:0] swr_data,

  output logic         op_valid,
  input  logic         op_done,
  output logic [127:0] op_word,
  output logic [63:0]  op_address,
  output logic [3:0]   op_error,
  output logic [2:0]   op_credit,

  input  logic         send_refused,
  input  logic         send_done,
  input  logic [2:0]   send_done_credit
);

  localparam logic [2:0] PARSE_FIRST = 3'd0;
  localparam logic [2:0] PARSE_ADDRESS = 3'd1;
  localparam logic [2:0] PARSE_PAYLOAD = 3'd2;
  localparam logic [2:0] PARSE_LAST = 3'd3;
  localparam logic [2:0] PARSE_SKIP = 3'd4;

  logic         transfer;
  logic         pin_full;
  logic         pin_full_next;
  logic         pin_take;
  logic         pin_moves_next;
  logic [127:0] pin_word;
  logic         hold_full;
  logic         hold_full_next;
  logic         hold_from_pin;
  logic         hold_send;
  logic [127:0] hold_word;
  logic [127:0] hold_next;
  logic [3:0]   gclk_hold;

  logic [2:0]   parse_state;
  logic [2:0]   parse_state_next;
  logic [8:0]   words_left;
  logic [8:0]   words_left_next;
  logic [2:0]   beat;
  logic         swr_valid_next;
  logic         swr_pair;
  logic         swr_taken;
  logic         op_valid_next;

  logic [7:0]   credit_busy;
  logic [7:0]   credit_clear;
  logic [2:0]   free_credit;
  logic         credit_take;
  logic [2:0]   send_credit;
  logic [6:0]   send_qp;
  logic [11:0]  send_bytes;
  logic [0:0]   gclk_send;

  logic [3:0]   first_type;
  logic [6:0]   first_qp;
  logic [6:0]   first_exchange_qp;
  logic [2:0]   first_mtu;
  logic [11:0]  first_send_bytes;
  logic [8:0]   first_send_words;
  logic         first_qp_bad;
  logic         first_send_bad;
  logic         first_send_ok;
  logic [3:0]   first_error;
  logic         low_load;
  logic         pair_early;
  logic         pair_late;

  // pin register
  // it holds its word until the parser takes it, and ready is set only when
  // the word is sure to move on at the next edge
  assign transfer = dsc_in_valid & dsc_in_ready;
  assign pin_full_next = (pin_full & ~pin_take) | transfer;

  always_ff @(posedge clk_q) begin
    if (transfer) begin
      pin_word <= dsc_in_data;
    end
  end

  always_ff @(posedge clk_q) begin
    if (rst_ports) begin
      dsc_in_ready <= 1'b0;
    end else begin
      dsc_in_ready <= (~pin_full_next | pin_moves_next) & ~swr_valid_next;
    end
  end

  // first word fields
  assign first_type = pin_word[127:124];
  assign first_qp = pin_word[122:116];
  assign first_exchange_qp = pin_word[115:109];
  assign first_mtu = pin_word[71:69];
  assign first_send_bytes = pin_word[115:104];
  assign first_send_words = {1'b0, first_send_bytes[11:4]} + {8'd0, |first_send_bytes[3:0]};
  assign first_qp_bad = 32'(first_qp) >= NUM_QP;
  assign first_send_bad = first_qp_bad | (first_send_bytes == 12'd0) | (first_send_bytes > 12'd256);
  assign first_send_ok = (first_type == DIN_SEND) & ~first_send_bad & ~&credit_busy;

  always_comb begin
    case (first_type)
      DIN_QP_SETUP: begin
        first_error = (first_qp_bad || first_mtu == 3'd0 || first_mtu > 3'd5) ? ERR_BAD_DESC : 4'd0;
      end
      DIN_EXCH_SETUP: begin
        first_error = (32'(first_exchange_qp) >= NUM_QP) ? ERR_BAD_DESC : 4'd0;
      end
      DIN_EXCH_CLOSE: begin
        first_error = 4'd0;
      end
      DIN_READ_DONE: begin
        first_error = first_qp_bad ? ERR_BAD_DESC : 4'd0;
      end
      DIN_SEND: begin
        first_error = first_send_bad ? ERR_BAD_DESC : ERR_NO_CREDIT;
      end
      default: begin
        first_error = ERR_BAD_DESC;
      end
    endcase
  end

  // send credits
  always_comb begin
    free_credit = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (!credit_busy[i]) begin
        free_credit = 3'(i);
      end
    end
  end

  always_comb begin
    credit_clear = 8'd0;
    if (send_refused) begin
      credit_clear[op_credit] = 1'b1;
    end
    if (send_done) begin
      credit_clear[send_done_credit] = 1'b1;
    end
  end

  // parser
  // a SEND's payload words pass through the hold register (even words) and
  // the pin register (odd words), which together are the SEND beat
  assign swr_taken = swr_valid & swr_ready;
  assign low_load = (parse_state == PARSE_PAYLOAD) & ~swr_valid & pin_full & ~hold_full;
  assign pair_early = low_load & transfer & (words_left > 9'd1);
  assign pair_late = (parse_state == PARSE_PAYLOAD) & ~swr_valid & pin_full & hold_full;

  always_comb begin
    parse_state_next = parse_state;
    words_left_next = words_left;
    pin_take = 1'b0;
    hold_from_pin = 1'b0;
    hold_send = 1'b0;
    hold_full_next = hold_full;
    op_valid_next = op_valid;
    swr_valid_next = swr_valid;
    credit_take = 1'b0;
    if (op_done) begin
      op_valid_next = 1'b0;
      hold_full_next = 1'b0;
    end
    case (parse_state)
      PARSE_FIRST: begin
        if (pin_full && !hold_full) begin
          pin_take = 1'b1;
          words_left_next = first_send_words;
          if (first_send_ok) begin
            credit_take = 1'b1;
            parse_state_next = PARSE_PAYLOAD;
          end else begin
            hold_from_pin = 1'b1;
            hold_full_next = 1'b1;
            if (first_type == DIN_EXCH_SETUP) begin
              parse_state_next = PARSE_ADDRESS;
            end else begin
              op_valid_next = 1'b1;
              if (first_type == DIN_SEND && first_send_words != 9'd0) begin
                parse_state_next = PARSE_SKIP;
              end
            end
          end
        end
      end
      PARSE_ADDRESS: begin
        if (pin_full && !op_valid) begin
          op_valid_next = 1'b1;
        end
        if (op_done) begin
          pin_take = 1'b1;
          parse_state_next = PARSE_FIRST;
        end
      end
      PARSE_PAYLOAD: begin
        if (low_load) begin
          pin_take = 1'b1;
          hold_from_pin = 1'b1;
          hold_full_next = 1'b1;
          swr_valid_next = (words_left == 9'd1) | pair_early;
        end
        if (pair_late) begin
          swr_valid_next = 1'b1;
        end
        words_left_next = words_left - {8'd0, low_load} - {8'd0, pair_early | pair_late};
        if (swr_taken) begin
          swr_valid_next = 1'b0;
          hold_full_next = 1'b0;
          pin_take = swr_pair;
          if (words_left == 9'd0) begin
            parse_state_next = PARSE_LAST;
          end
        end
      end
      PARSE_LAST: begin
        hold_send = 1'b1;
        hold_full_next = 1'b1;
        op_valid_next = 1'b1;
        parse_state_next = PARSE_FIRST;
      end
      default: begin
        if (pin_full) begin
          pin_take = 1'b1;
          words_left_next = words_left - 9'd1;
          if (words_left == 9'd1) begin
            parse_state_next = PARSE_FIRST;
          end
        end
      end
    endcase
  end

  // the pin word surely moves on at the next edge in these states
  always_comb begin
    case (parse_state_next)
      PARSE_FIRST: begin
        pin_moves_next = ~hold_full_next;
      end
      PARSE_PAYLOAD: begin
        pin_moves_next = ~hold_full_next & ~swr_valid_next;
      end
      PARSE_SKIP: begin
        pin_moves_next = 1'b1;
      end
      default: begin
        pin_moves_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk_q) begin
    if (rst_ports) begin
      swr_valid <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      swr_valid <= swr_valid_next;
      op_valid <= op_valid_next;
    end
  end

  always_ff @(posedge clk_q) begin
    if (rst_state) begin
      parse_state <= PARSE_FIRST;
      pin_full <= 1'b0;
      hold_full <= 1'b0;
      credit_busy <= 8'd0;
    end else begin
      parse_state <= parse_state_next;
      pin_full <= pin_full_next;
      hold_full <= hold_full_next;
      credit_busy <= (credit_busy & ~credit_clear) | (credit_take ? (8'd1 << free_credit) : 8'd0);
    end
  end

  // descriptor and SEND registers
  assign hold_next = hold_send ? {DIN_SEND, 1'b0, send_qp, send_bytes, 104'd0} : pin_word;

  fcib_cg #(.SLICES(4)) u_cg_hold (.clk(clk_q), .en(hold_from_pin | hold_send), .se(scan_en), .gclk(gclk_hold));

  for (genvar s = 0; s < 4; s++) begin : g_hold
    always_ff @(posedge gclk_hold[s]) begin
      hold_word[32*s +: 32] <= hold_next[32*s +: 32];
    end
  end

  fcib_cg #(.SLICES(1)) u_cg_send (.clk(clk_q), .en(credit_take), .se(scan_en), .gclk(gclk_send));

  always_ff @(posedge gclk_send[0]) begin
    send_credit <= free_credit;
    send_qp <= first_qp;
    send_bytes <= first_send_bytes;
  end

  always_ff @(posedge clk_q) begin
    words_left <= words_left_next;
    if (parse_state == PARSE_FIRST && hold_from_pin) begin
      op_error <= first_error;
    end
    if (hold_send) begin
      op_error <= 4'd0;
    end
    if (credit_take) begin
      beat <= 3'd0;
    end
    if (low_load) begin
      swr_pair <= pair_early;
    end
    if (pair_late) begin
      swr_pair <= 1'b1;
    end
    if (swr_taken) begin
      beat <= beat + 3'd1;
    end
  end

  assign op_word = hold_word;
  assign op_address = pin_word[63:0];
  assign op_credit = send_credit;

  // a lone last word leaves stale bytes in the upper half, beyond the SEND's
  // length, which the packet builder never sends
  assign swr_page = {4'hF, send_credit};
  assign swr_beat = beat;
  assign swr_data = {pin_word, hold_word};

endmodule
