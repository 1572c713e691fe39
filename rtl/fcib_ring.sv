module fcib_ring (
  input  logic        clk_ring,
  input  logic        scan_en,
  input  logic        rst_ring_n,
  input  logic        test_mode,
  input  logic        clk_q,
  input  logic        rst_q,
  input  logic        clk_h,
  input  logic        rst_h,
  input  logic        clk_f,
  input  logic        rst_f,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        ev_frame_in,
  input  logic        ev_packet_out,
  input  logic        ev_drop,
  input  logic        ev_error,
  output logic        cfg_enable,
  output logic [15:0] cfg_slid,
  output logic [15:0] cfg_pkey
);

  logic        rst_ring_n_sync;
  logic        rst_ring;
  logic        config_request;
  logic        config_hold_enable;
  logic [15:0] config_hold_slid;
  logic [15:0] config_hold_pkey;
  logic        config_ack;
  logic        snapshot_request;
  logic        snapshot_ack;
  logic        snapshot_command;
  logic        core_up;
  logic [31:0] snapshot_frames_in;
  logic [31:0] snapshot_packets_out;
  logic [31:0] snapshot_drops;
  logic [31:0] snapshot_errors;

  // ring reset
  fcib_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_rst_ring_sync (
    .clk (clk_ring),
    .rst (1'b0),
    .d   (rst_ring_n),
    .q   (rst_ring_n_sync)
  );

  assign rst_ring = test_mode ? ~rst_ring_n : ~rst_ring_n_sync;

  // clk_ring side
  fcib_ring_node u_node (
    .clk_ring             (clk_ring),
    .rst_ring             (rst_ring),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .config_request       (config_request),
    .config_hold_enable   (config_hold_enable),
    .config_hold_slid     (config_hold_slid),
    .config_hold_pkey     (config_hold_pkey),
    .config_ack           (config_ack),
    .snapshot_request     (snapshot_request),
    .snapshot_ack         (snapshot_ack),
    .snapshot_frames_in   (snapshot_frames_in),
    .snapshot_packets_out (snapshot_packets_out),
    .snapshot_drops       (snapshot_drops),
    .snapshot_errors      (snapshot_errors),
    .core_up              (core_up)
  );

  // clk_q side
  fcib_ring_engine u_engine (
    .clk_q              (clk_q),
    .scan_en            (scan_en),
    .rst_q              (rst_q),
    .config_request     (config_request),
    .config_hold_enable (config_hold_enable),
    .config_hold_slid   (config_hold_slid),
    .config_hold_pkey   (config_hold_pkey),
    .config_ack         (config_ack),
    .snapshot_request   (snapshot_request),
    .snapshot_ack       (snapshot_ack),
    .snapshot_command   (snapshot_command),
    .core_up            (core_up),
    .cfg_enable         (cfg_enable),
    .cfg_slid           (cfg_slid),
    .cfg_pkey           (cfg_pkey)
  );

  // counters
  // The snapshot command is a clk_q register that lasts one clk_q cycle. The
  // clk_h and clk_f counters copy themselves in each of their cycles under it,
  // and the last copy falls on the clk_q edge where the others copy.
  // Only the clk_q counters gate their snapshots. The clk_h and clk_f ones
  // keep their hold mux, because a copy of the command in their own domain
  // would move their copies by a cycle.
  fcib_ring_counter #(
    .GATED (1'b0)
  ) u_frames_in (
    .clk       (clk_h),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .rst       (rst_h),
    .increment (ev_frame_in),
    .copy      (snapshot_command),
    .snapshot  (snapshot_frames_in)
  );

  fcib_ring_counter #(
    .GATED (1'b0)
  ) u_packets_out (
    .clk       (clk_f),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .rst       (rst_f),
    .increment (ev_packet_out),
    .copy      (snapshot_command),
    .snapshot  (snapshot_packets_out)
  );

  fcib_ring_counter #(
    .GATED (1'b1)
  ) u_drops (
    .clk       (clk_q),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .rst       (rst_q),
    .increment (ev_drop),
    .copy      (snapshot_command),
    .snapshot  (snapshot_drops)
  );

  fcib_ring_counter #(
    .GATED (1'b1)
  ) u_errors (
    .clk       (clk_q),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .rst       (rst_q),
    .increment (ev_error),
    .copy      (snapshot_command),
    .snapshot  (snapshot_errors)
  );

endmodule
