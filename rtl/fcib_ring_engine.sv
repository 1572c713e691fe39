module fcib_ring_engine (
  input  logic        clk_q,
  input  logic        scan_en,
  input  logic        rst_q,
  input  logic        config_request,
  input  logic        config_hold_enable,
  input  logic [15:0] config_hold_slid,
  input  logic [15:0] config_hold_pkey,
  output logic        config_ack,
  input  logic        snapshot_request,
  output logic        snapshot_ack,
  output logic        snapshot_command,
  output logic        core_up,
  output logic        cfg_enable,
  output logic [15:0] cfg_slid,
  output logic [15:0] cfg_pkey
);

  logic config_request_sync;
  logic config_take;
  logic snapshot_request_sync;

  // configuration copy
  // The request synchroniser and the acknowledge come out of reset at 1, so
  // a request left over from before the reset is not taken until it has
  // fallen. The ring node reads the acknowledge as the end of that copy and
  // sends a fresh one.
  fcib_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_config_request_sync (
    .clk (clk_q),
    .rst (rst_q),
    .d   (config_request),
    .q   (config_request_sync)
  );

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      config_ack <= 1'b1;
    end else begin
      config_ack <= config_request_sync;
    end
  end

  assign config_take = config_request_sync & ~config_ack;

  logic [1:0] gclk_cfg;

  fcib_cg #(.SLICES(2)) u_cg_cfg (.clk(clk_q), .en(config_take | rst_q), .se(scan_en), .gclk(gclk_cfg));

  always_ff @(posedge gclk_cfg[0]) begin
    if (rst_q) begin
      cfg_enable <= 1'b0;
      cfg_slid <= 16'h0000;
    end else begin
      cfg_enable <= config_hold_enable;
      cfg_slid <= config_hold_slid;
    end
  end

  always_ff @(posedge gclk_cfg[1]) begin
    if (rst_q) begin
      cfg_pkey <= 16'hFFFF;
    end else begin
      cfg_pkey <= config_hold_pkey;
    end
  end

  // counter snapshot
  // the command lasts one clk_q cycle, and every counter copies itself at its end
  fcib_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_snapshot_request_sync (
    .clk (clk_q),
    .rst (rst_q),
    .d   (snapshot_request),
    .q   (snapshot_request_sync)
  );

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      snapshot_command <= 1'b0;
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_command <= snapshot_request_sync & ~snapshot_ack & ~snapshot_command;
      snapshot_ack <= snapshot_request_sync & (snapshot_ack | snapshot_command);
    end
  end

  // engine out of reset
  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

endmodule
