module fcib_icrc (
  input  logic clk_f,
  input  logic scan_en,
  input  logic load,
  input  logic [255:0] data,
  input  logic update,
  input  logic start,
  input  logic [2:0] end_word,
  output logic [31:0] icrc
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // crc bits as xor rows over the 256 data bits, from a zero state
  function automatic logic [31:0][255:0] data_rows();
    logic [31:0][255:0] rows;
    logic [255:0] feedback;
    rows = '0;
    for (int position = 0; position < 256; position++) begin
      feedback = rows[0];
      feedback[position] = ~feedback[position];
      for (int row = 0; row < 31; row++) begin
        rows[row] = rows[row + 1] ^ (POLY[row] ? feedback : '0);
      end
      rows[31] = feedback;
    end
    return rows;
  endfunction

  // state after a number of zero bits, as rows over the old state
  function automatic logic [31:0][31:0] advance_rows(input int bits);
    logic [31:0][31:0] rows;
    logic [31:0] feedback;
    for (int row = 0; row < 32; row++) begin
      rows[row] = 32'b1 << row;
    end
    for (int step = 0; step < bits; step++) begin
      feedback = rows[0];
      for (int row = 0; row < 31; row++) begin
        rows[row] = rows[row + 1] ^ (POLY[row] ? feedback : '0);
      end
      rows[31] = feedback;
    end
    return rows;
  endfunction

  // the inverse: state before a number of zero bits
  function automatic logic [31:0][31:0] retreat_rows(input int bits);
    logic [31:0][31:0] rows;
    logic [31:0] feedback;
    for (int row = 0; row < 32; row++) begin
      rows[row] = 32'b1 << row;
    end
    for (int step = 0; step < bits; step++) begin
      feedback = rows[31];
      for (int row = 31; row > 0; row--) begin
        rows[row] = rows[row - 1] ^ (POLY[row - 1] ? feedback : '0);
      end
      rows[0] = feedback;
    end
    return rows;
  endfunction

  function automatic logic [7:0][31:0][31:0] retreat_table();
    logic [7:0][31:0][31:0] rows;
    for (int words = 0; words < 8; words++) begin
      rows[words] = retreat_rows(32 * words);
    end
    return rows;
  endfunction

  // state after a first beat of zeros but for the masked bytes (0xF0 at
  // byte 0, 0xFF at byte 12), from the initial value
  function automatic logic [31:0] start_value();
    logic [31:0] state;
    logic data_bit;
    logic feedback;
    state = '1;
    for (int position = 0; position < 256; position++) begin
      data_bit = (position >= 4 && position < 8) || (position >= 96 && position < 104);
      feedback = state[0] ^ data_bit;
      state = (state >> 1) ^ (feedback ? POLY : '0);
    end
    return state;
  endfunction

  localparam logic [31:0][255:0] DATA_ROWS = data_rows();
  localparam logic [31:0][31:0] BEAT_ROWS = advance_rows(256);
  localparam logic [7:0][31:0][31:0] RETREAT_ROWS = retreat_table();
  localparam logic [31:0] START_VALUE = start_value();

  logic [31:0] data_part;
  logic [31:0] state;
  logic [31:0] state_part;
  logic [7:0][31:0] retreated;
  logic [2:0] zero_words;

  logic gclk_data_part;
  logic gclk_state;

  fcib_cg u_cg_data_part (.clk(clk_f), .en(load), .se(scan_en), .gclk(gclk_data_part));
  fcib_cg u_cg_state (.clk(clk_f), .en(update), .se(scan_en), .gclk(gclk_state));

  // data term, one beat ahead of the state
  always_ff @(posedge gclk_data_part) begin
    for (int row = 0; row < 32; row++) begin
      data_part[row] <= ^(data & DATA_ROWS[row]);
    end
  end

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      state_part[row] = ^(state & BEAT_ROWS[row]);
    end
  end

  always_ff @(posedge gclk_state) begin
    state <= (start ? START_VALUE : state_part) ^ data_part;
  end

  // the last beat was hashed with zeros after its end word: take them back
  assign zero_words = 3'd0 - end_word;

  always_comb begin
    for (int words = 0; words < 8; words++) begin
      for (int row = 0; row < 32; row++) begin
        retreated[words][row] = ^(state & RETREAT_ROWS[words][row]);
      end
    end
  end

  assign icrc = ~retreated[zero_words];

endmodule
