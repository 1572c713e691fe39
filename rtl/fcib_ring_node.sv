module fcib_ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        config_request,
  output logic        config_hold_enable,
  output logic [15:0] config_hold_slid,
  output logic [15:0] config_hold_pkey,
  input  logic        config_ack,
  output logic        snapshot_request,
  input  logic        snapshot_ack,
  input  logic [31:0] snapshot_frames_in,
  input  logic [31:0] snapshot_packets_out,
  input  logic [31:0] snapshot_drops,
  input  logic [31:0] snapshot_errors,
  input  logic        core_up
);

  localparam logic [31:0] BLOCK_ID = 32'hFC1B_0001;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_SLID = 8'h02;
  localparam logic [7:0] ADDRESS_PKEY = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h05;
  localparam logic [7:0] ADDRESS_FRAMES_IN = 8'h08;
  localparam logic [7:0] ADDRESS_PACKETS_OUT = 8'h09;
  localparam logic [7:0] ADDRESS_DROPS = 8'h0A;
  localparam logic [7:0] ADDRESS_ERRORS = 8'h0B;

  logic        data_next;
  logic        command;
  logic        done;
  logic [5:0]  hop;
  logic        serve;
  logic        serve_request;
  logic        serve_write;
  logic [7:0]  serve_address;
  logic        write_strobe;
  logic        write_control;
  logic        write_slid;
  logic        write_pkey;
  logic        write_snapshot;
  logic [31:0] read_value;
  logic [31:0] next_data;

  logic        control_enable;
  logic [15:0] slid;
  logic [15:0] pkey;
  logic [31:0] frames_in;
  logic [31:0] packets_out;
  logic [31:0] drops;
  logic [31:0] errors;

  logic        config_ack_sync;
  logic        config_pending;
  logic        config_load;
  logic        snapshot_ack_sync;
  logic        snapshot_pending;
  logic        snapshot_start;
  logic        snapshot_capture;
  logic        core_up_sync;

  // word decode
  // The word after a command is its data word, whatever it holds, in reset
  // too. A data word leaves with its command's valid, so a request that
  // meets either reset edge is passed or dropped whole.
  assign command = ring_in_valid & ~data_next;
  assign done = ring_in_data[30];
  assign hop = ring_in_data[29:24];
  assign serve = command & ~done & (hop == 6'd0);

  always_ff @(posedge clk_ring) begin
    data_next <= command;
    ring_out_valid <= ring_in_valid & (data_next ? ring_out_valid : ~rst_ring);
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      serve_request <= 1'b0;
    end else begin
      serve_request <= serve;
    end
  end

  always_ff @(posedge clk_ring) begin
    serve_write <= ring_in_data[31];
    serve_address <= ring_in_data[7:0];
  end

  // outgoing word
  always_comb begin
    next_data = ring_in_data;
    if (serve_request & ~serve_write) begin
      next_data = read_value;
    end else if (serve) begin
      next_data[30] = 1'b1;
    end else if (command & ~done) begin
      next_data[29:24] = hop - 6'd1;
    end
  end

  always_ff @(posedge clk_ring) begin
    ring_out_data <= next_data;
  end

  // register writes
  assign write_strobe = serve_request & serve_write;
  assign write_control = write_strobe & (serve_address == ADDRESS_CONTROL);
  assign write_slid = write_strobe & (serve_address == ADDRESS_SLID);
  assign write_pkey = write_strobe & (serve_address == ADDRESS_PKEY);
  assign write_snapshot = write_strobe & (serve_address == ADDRESS_SNAPSHOT);

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      control_enable <= 1'b0;
    end else if (write_control) begin
      control_enable <= ring_in_data[0];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      slid <= 16'h0000;
    end else if (write_slid) begin
      slid <= ring_in_data[15:0];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      pkey <= 16'hFFFF;
    end else if (write_pkey) begin
      pkey <= ring_in_data[15:0];
    end
  end

  // register reads
  always_comb begin
    case (serve_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_CONTROL: read_value = {31'd0, control_enable};
      ADDRESS_SLID: read_value = {16'd0, slid};
      ADDRESS_PKEY: read_value = {16'd0, pkey};
      ADDRESS_STATUS: read_value = {29'd0, core_up_sync, snapshot_pending | snapshot_request, config_pending | config_request};
      ADDRESS_FRAMES_IN: read_value = frames_in;
      ADDRESS_PACKETS_OUT: read_value = packets_out;
      ADDRESS_DROPS: read_value = drops;
      ADDRESS_ERRORS: read_value = errors;
      default: read_value = 32'd0;
    endcase
  end

  // synchronisers from clk_q
  // These have no reset. A ring reset must not hide an acknowledge that is
  // still high, or the node could change the held data under an open copy.
  fcib_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_config_ack_sync (
    .clk (clk_ring),
    .rst (1'b0),
    .d   (config_ack),
    .q   (config_ack_sync)
  );

  fcib_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_snapshot_ack_sync (
    .clk (clk_ring),
    .rst (1'b0),
    .d   (snapshot_ack),
    .q   (snapshot_ack_sync)
  );

  fcib_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_up_sync (
    .clk (clk_ring),
    .rst (1'b0),
    .d   (core_up),
    .q   (core_up_sync)
  );

  // configuration copy
  // A copy is owed after a ring reset, after each write and while the engine
  // is in reset. The held data is not reset and loads only while the ring is
  // out of reset and the synchronised acknowledge is low. A ring reset drops
  // the request; the engine takes a request within three clk_q cycles of its
  // fall, well inside the four clk_ring cycles of the shortest ring reset,
  // so a copy cut short is taken whole or not at all.
  assign config_load = config_pending & ~config_request & ~config_ack_sync & ~rst_ring;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      config_pending <= 1'b1;
    end else if (write_control | write_slid | write_pkey | ~core_up_sync) begin
      config_pending <= 1'b1;
    end else if (config_load) begin
      config_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      config_request <= 1'b0;
    end else if (config_load) begin
      config_request <= 1'b1;
    end else if (config_ack_sync) begin
      config_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (config_load) begin
      config_hold_enable <= control_enable;
      config_hold_slid <= slid;
      config_hold_pkey <= pkey;
    end
  end

  // counter snapshot
  assign snapshot_start = snapshot_pending & ~snapshot_request & ~snapshot_ack_sync;
  assign snapshot_capture = snapshot_request & snapshot_ack_sync;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      snapshot_pending <= 1'b0;
    end else if (write_snapshot) begin
      snapshot_pending <= 1'b1;
    end else if (snapshot_start) begin
      snapshot_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_ack_sync) begin
      snapshot_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      frames_in <= 32'd0;
      packets_out <= 32'd0;
      drops <= 32'd0;
      errors <= 32'd0;
    end else if (snapshot_capture) begin
      frames_in <= snapshot_frames_in;
      packets_out <= snapshot_packets_out;
      drops <= snapshot_drops;
      errors <= snapshot_errors;
    end
  end

endmodule
