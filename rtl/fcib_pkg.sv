package fcib_pkg;

  // job kinds, u_xqe to u_pkt
  localparam logic [2:0] JOB_WRITE = 3'd0;
  localparam logic [2:0] JOB_READ = 3'd1;
  localparam logic [2:0] JOB_SEND = 3'd2;
  localparam logic [2:0] JOB_COPY = 3'd3;
  localparam logic [2:0] JOB_DROP = 3'd4;

  // header record kinds, u_ing to u_xqe
  localparam logic [1:0] HDR_DATA = 2'd0;
  localparam logic [1:0] HDR_XFER = 2'd1;
  localparam logic [1:0] HDR_OTHER = 2'd2;

  // message slot kinds
  localparam logic [1:0] MSG_WRITE = 2'd0;
  localparam logic [1:0] MSG_READ = 2'd1;
  localparam logic [1:0] MSG_SEND = 2'd2;
  localparam logic [1:0] MSG_SETUP = 2'd3;

  // descriptor types in
  localparam logic [3:0] DIN_QP_SETUP = 4'd1;
  localparam logic [3:0] DIN_EXCH_SETUP = 4'd2;
  localparam logic [3:0] DIN_EXCH_CLOSE = 4'd3;
  localparam logic [3:0] DIN_READ_DONE = 4'd4;
  localparam logic [3:0] DIN_SEND = 4'd5;

  // descriptor types out
  localparam logic [3:0] DOUT_SETUP_DONE = 4'd1;
  localparam logic [3:0] DOUT_SEND_DONE = 4'd2;
  localparam logic [3:0] DOUT_FRAME_OUT = 4'd3;
  localparam logic [3:0] DOUT_ERROR = 4'd4;

  // error codes
  localparam logic [3:0] ERR_UNKNOWN_EXCH = 4'd1;
  localparam logic [3:0] ERR_BAD_SEQ_CNT = 4'd2;
  localparam logic [3:0] ERR_LENGTH = 4'd3;
  localparam logic [3:0] ERR_OVERSIZE = 4'd4;
  localparam logic [3:0] ERR_FC_ERR = 4'd5;
  localparam logic [3:0] ERR_XFER_BUSY = 4'd6;
  localparam logic [3:0] ERR_SETUP_BUSY = 4'd7;
  localparam logic [3:0] ERR_NO_CREDIT = 4'd8;
  localparam logic [3:0] ERR_BAD_DESC = 4'd9;
  localparam logic [3:0] ERR_UNSUPPORTED = 4'd10;
  localparam logic [3:0] ERR_QP_INVALID = 4'd11;
  localparam logic [3:0] ERR_BAD_OFFSET = 4'd12;

  // IB opcodes, reliable connection
  localparam logic [7:0] OP_SEND_ONLY = 8'h04;
  localparam logic [7:0] OP_WRITE_FIRST = 8'h06;
  localparam logic [7:0] OP_WRITE_MIDDLE = 8'h07;
  localparam logic [7:0] OP_WRITE_LAST = 8'h08;
  localparam logic [7:0] OP_WRITE_ONLY = 8'h0A;
  localparam logic [7:0] OP_READ_REQUEST = 8'h0C;

  // staging
  localparam int PAGES = 128;
  localparam int INGRESS_PAGES = 120;
  localparam int SEND_CREDITS = 8;
  localparam int ROOM_PAGES = 27;
  localparam int MAX_DATA_FIELD = 2112;

endpackage
