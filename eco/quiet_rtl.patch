--- a/rtl/fcib_ring_node.sv
+++ b/rtl/fcib_ring_node.sv
@@ -9,6 +9,7 @@
   output logic        config_hold_enable,
   output logic [15:0] config_hold_slid,
   output logic [15:0] config_hold_pkey,
+  output logic        config_hold_quiet,
   input  logic        config_ack,
   output logic        snapshot_request,
   input  logic        snapshot_ack,
@@ -27,6 +28,7 @@
   localparam logic [7:0] ADDRESS_PKEY = 8'h03;
   localparam logic [7:0] ADDRESS_STATUS = 8'h04;
   localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h05;
+  localparam logic [7:0] ADDRESS_QUIET = 8'h06;
   localparam logic [7:0] ADDRESS_FRAMES_IN = 8'h08;
   localparam logic [7:0] ADDRESS_PACKETS_OUT = 8'h09;
   localparam logic [7:0] ADDRESS_DROPS = 8'h0A;
@@ -45,12 +47,14 @@
   logic        write_slid;
   logic        write_pkey;
   logic        write_snapshot;
+  logic        write_quiet;
   logic [31:0] read_value;
   logic [31:0] next_data;
 
   logic        control_enable;
   logic [15:0] slid;
   logic [15:0] pkey;
+  logic        quiet;
   logic [31:0] frames_in;
   logic [31:0] packets_out;
   logic [31:0] drops;
@@ -111,6 +115,7 @@
   assign write_slid = write_strobe & (serve_address == ADDRESS_SLID);
   assign write_pkey = write_strobe & (serve_address == ADDRESS_PKEY);
   assign write_snapshot = write_strobe & (serve_address == ADDRESS_SNAPSHOT);
+  assign write_quiet = write_strobe & (serve_address == ADDRESS_QUIET);
 
   always_ff @(posedge clk_ring) begin
     if (rst_ring) begin
@@ -136,6 +141,14 @@
     end
   end
 
+  always_ff @(posedge clk_ring) begin
+    if (rst_ring) begin
+      quiet <= 1'b0;
+    end else if (write_quiet) begin
+      quiet <= ring_in_data[0];
+    end
+  end
+
   // register reads
   always_comb begin
     case (serve_address)
@@ -144,6 +157,7 @@
       ADDRESS_SLID: read_value = {16'd0, slid};
       ADDRESS_PKEY: read_value = {16'd0, pkey};
       ADDRESS_STATUS: read_value = {29'd0, core_up_sync, snapshot_pending | snapshot_request, config_pending | config_request};
+      ADDRESS_QUIET: read_value = {31'd0, quiet};
       ADDRESS_FRAMES_IN: read_value = frames_in;
       ADDRESS_PACKETS_OUT: read_value = packets_out;
       ADDRESS_DROPS: read_value = drops;
@@ -197,7 +211,7 @@
   always_ff @(posedge clk_ring) begin
     if (rst_ring) begin
       config_pending <= 1'b1;
-    end else if (write_control | write_slid | write_pkey | ~core_up_sync) begin
+    end else if (write_control | write_slid | write_pkey | write_quiet | ~core_up_sync) begin
       config_pending <= 1'b1;
     end else if (config_load) begin
       config_pending <= 1'b0;
@@ -219,6 +233,7 @@
       config_hold_enable <= control_enable;
       config_hold_slid <= slid;
       config_hold_pkey <= pkey;
+      config_hold_quiet <= quiet;
     end
   end
 
--- a/rtl/fcib_ring_engine.sv
+++ b/rtl/fcib_ring_engine.sv
@@ -6,6 +6,7 @@
   input  logic        config_hold_enable,
   input  logic [15:0] config_hold_slid,
   input  logic [15:0] config_hold_pkey,
+  input  logic        config_hold_quiet,
   output logic        config_ack,
   input  logic        snapshot_request,
   output logic        snapshot_ack,
@@ -13,7 +14,8 @@
   output logic        core_up,
   output logic        cfg_enable,
   output logic [15:0] cfg_slid,
-  output logic [15:0] cfg_pkey
+  output logic [15:0] cfg_pkey,
+  output logic        cfg_fc_err
 );
 
   logic config_request_sync;
@@ -53,9 +55,11 @@
     if (rst_q) begin
       cfg_enable <= 1'b0;
       cfg_slid <= 16'h0000;
+      cfg_fc_err <= 1'b0;
     end else begin
       cfg_enable <= config_hold_enable;
       cfg_slid <= config_hold_slid;
+      cfg_fc_err <= config_hold_quiet;
     end
   end
 
--- a/rtl/fcib_ring.sv
+++ b/rtl/fcib_ring.sv
@@ -19,7 +19,8 @@
   input  logic        ev_error,
   output logic        cfg_enable,
   output logic [15:0] cfg_slid,
-  output logic [15:0] cfg_pkey
+  output logic [15:0] cfg_pkey,
+  output logic        cfg_fc_err
 );
 
   logic        rst_ring_n_sync;
@@ -28,6 +29,7 @@
   logic        config_hold_enable;
   logic [15:0] config_hold_slid;
   logic [15:0] config_hold_pkey;
+  logic        config_hold_quiet;
   logic        config_ack;
   logic        snapshot_request;
   logic        snapshot_ack;
@@ -63,6 +65,7 @@
     .config_hold_enable   (config_hold_enable),
     .config_hold_slid     (config_hold_slid),
     .config_hold_pkey     (config_hold_pkey),
+    .config_hold_quiet    (config_hold_quiet),
     .config_ack           (config_ack),
     .snapshot_request     (snapshot_request),
     .snapshot_ack         (snapshot_ack),
@@ -82,6 +85,7 @@
     .config_hold_enable (config_hold_enable),
     .config_hold_slid   (config_hold_slid),
     .config_hold_pkey   (config_hold_pkey),
+    .config_hold_quiet  (config_hold_quiet),
     .config_ack         (config_ack),
     .snapshot_request   (snapshot_request),
     .snapshot_ack       (snapshot_ack),
@@ -89,7 +93,8 @@
     .core_up            (core_up),
     .cfg_enable         (cfg_enable),
     .cfg_slid           (cfg_slid),
-    .cfg_pkey           (cfg_pkey)
+    .cfg_pkey           (cfg_pkey),
+    .cfg_fc_err         (cfg_fc_err)
   );
 
   // counters
--- a/rtl/fcib_xqe.sv
+++ b/rtl/fcib_xqe.sv
@@ -66,7 +66,9 @@
   output logic [127:0] dsc_out_data,
 
   output logic         ev_drop,
-  output logic         ev_error
+  output logic         ev_error,
+
+  input  logic         cfg_fc_err
 );
 
   localparam logic [2:0] STEP_PICK = 3'd0;
@@ -760,7 +762,7 @@
     own_seq_cnt = 16'd0;
     own_ox_id = 16'd0;
     if (frame_step) begin
-      own_push = (step == STEP_ACT) & ~frame_pass & ~act_stall;
+      own_push = (step == STEP_ACT) & ~frame_pass & ~act_stall & ~(cfg_fc_err & (frame_code == ERR_FC_ERR));
       own_code = frame_code;
       own_exchange = hdr_ox_id[7:0];
       own_qp = 7'd0;
--- a/rtl/fcib_tx.sv
+++ b/rtl/fcib_tx.sv
@@ -142,6 +142,7 @@
   logic         cfg_enable;
   logic [15:0]  cfg_slid;
   logic [15:0]  cfg_pkey;
+  logic         cfg_fc_err;
 
   fcib_clkrst u_clkrst (
     .clk_f         (clk_f),
@@ -304,7 +305,8 @@
     .dsc_out_ready (dsc_out_ready),
     .dsc_out_data  (dsc_out_data),
     .ev_drop       (ev_drop),
-    .ev_error      (ev_error)
+    .ev_error      (ev_error),
+    .cfg_fc_err    (cfg_fc_err)
   );
 
   fcib_pktbld u_pkt (
@@ -392,7 +394,8 @@
     .ev_error       (ev_error),
     .cfg_enable     (cfg_enable),
     .cfg_slid       (cfg_slid),
-    .cfg_pkey       (cfg_pkey)
+    .cfg_pkey       (cfg_pkey),
+    .cfg_fc_err     (cfg_fc_err)
   );
 
   // scan chains are stitched in layout
