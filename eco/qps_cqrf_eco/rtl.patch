--- a/rtl/cqrf/qps_cmp_engine.v
+++ b/rtl/cqrf/qps_cmp_engine.v
@@ -35,6 +35,7 @@
   input  wire [63:0]  cfg_eq_base,
   input  wire [3:0]   cfg_eq_log,
   output wire         tmr_ready,                // STATUS bit 0
+  output reg          disabled_drop,            // STATUS [47:32], one cycle for each drop
 
   // HOST WRITES
   output wire         cqe_valid,
@@ -608,6 +609,18 @@
   assign cqe_addr = cqe_address;
   assign cqe_data = {cqe_owner, 111'd0, cqe_pi, cqe_record};
 
+  // DISABLED-CQ DROP
+  // A record that retires for a disabled CQ writes nothing and is marked
+  // here for one cycle. b_move is high only in the cycle the record leaves,
+  // so a record that stalled is marked once.
+  always @(posedge clk) begin
+    if (rst) begin
+      disabled_drop <= 1'b0;
+    end else begin
+      disabled_drop <= b_move & (b_kind == OP_CMP) & ~cq_enabled;
+    end
+  end
+
   // EVENTS
 
   qps_eq_engine u_eq (
--- a/rtl/qps_cfg_decode.v
+++ b/rtl/qps_cfg_decode.v
@@ -17,6 +17,7 @@
   output reg  [63:0]  cfg_eq_base,
   output reg  [3:0]   cfg_eq_log,
   input  wire         tmr_ready,
+  input  wire         disabled_drop,           // one cycle for each disabled-CQ drop
 
   // QP COMMANDS
   output reg          qpcfg_valid,
@@ -70,6 +71,8 @@
   reg  [15:0] reply_count;
   reg         reply_owner;
   reg  [15:0] error_count;
+  reg         disabled_drop_seen;
+  reg  [15:0] disabled_count;
 
   // DECODE
   wire [3:0]  command;
@@ -116,7 +119,7 @@
       3'd4:    register_value = {60'd0, cfg_eq_log};
       3'd5:    register_value = reply_base;
       3'd6:    register_value = {60'd0, reply_log};
-      default: register_value = {32'd0, error_count, 15'd0, tmr_ready};
+      default: register_value = {16'd0, disabled_count, error_count, 15'd0, tmr_ready};
     endcase
   end
 
@@ -265,6 +268,47 @@
     end
   end
 
+  // DISABLED-CQ RECORD COUNT
+  // The drop crosses the block in a cycle of its own. The count is four
+  // 4-bit carry-lookahead groups: each forms its propagate (all four bits
+  // set) and increments locally from its carry in, and the carry into group
+  // k is the increment enable and the propagates of groups 0 to k - 1. The
+  // count stays at 65,535 once all four propagates are high.
+  wire [3:0]  count_propagate;
+  wire [3:0]  count_carry;
+  wire        count_saturated;
+  wire        count_enable;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      disabled_drop_seen <= 1'b0;
+    end else begin
+      disabled_drop_seen <= disabled_drop;
+    end
+  end
+
+  assign count_propagate[0] = &disabled_count[3:0];
+  assign count_propagate[1] = &disabled_count[7:4];
+  assign count_propagate[2] = &disabled_count[11:8];
+  assign count_propagate[3] = &disabled_count[15:12];
+  assign count_saturated = &count_propagate;
+  assign count_enable = disabled_drop_seen & ~count_saturated;
+  assign count_carry[0] = count_enable;
+  assign count_carry[1] = count_enable & count_propagate[0];
+  assign count_carry[2] = count_enable & (&count_propagate[1:0]);
+  assign count_carry[3] = count_enable & (&count_propagate[2:0]);
+
+  always @(posedge clk) begin
+    if (rst) begin
+      disabled_count <= 16'd0;
+    end else begin
+      disabled_count[3:0] <= disabled_count[3:0] + {3'd0, count_carry[0]};
+      disabled_count[7:4] <= disabled_count[7:4] + {3'd0, count_carry[1]};
+      disabled_count[11:8] <= disabled_count[11:8] + {3'd0, count_carry[2]};
+      disabled_count[15:12] <= disabled_count[15:12] + {3'd0, count_carry[3]};
+    end
+  end
+
   // REPLY
   reg [15:0] ring_mask;
 
--- a/rtl/qps.v
+++ b/rtl/qps.v
@@ -164,6 +164,7 @@
   wire [63:0]  cfg_eq_base;
   wire [3:0]   cfg_eq_log;
   wire         tmr_ready;
+  wire         disabled_drop;
   wire         qpcfg_valid;
   wire         qpcfg_ready;
   wire [1:0]   qpcfg_op;
@@ -194,6 +195,7 @@
     .cfg_eq_base       (cfg_eq_base),
     .cfg_eq_log        (cfg_eq_log),
     .tmr_ready         (tmr_ready),
+    .disabled_drop     (disabled_drop),
     .qpcfg_valid       (qpcfg_valid),
     .qpcfg_ready       (qpcfg_ready),
     .qpcfg_op          (qpcfg_op),
@@ -414,6 +416,7 @@
     .cfg_eq_base      (cfg_eq_base),
     .cfg_eq_log       (cfg_eq_log),
     .tmr_ready        (tmr_ready),
+    .disabled_drop    (disabled_drop),
     .cqe_valid        (cqe_valid),
     .cqe_ready        (cqe_ready),
     .cqe_addr         (cqe_addr),
