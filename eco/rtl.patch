--- a/rtl/beamformer.v
+++ b/rtl/beamformer.v
@@ -221,6 +221,17 @@
 
     assign core_idle = core_idle_q;
 
+    // Each counter counts up from zero and saturates, so its bit 0 is set by
+    // the first increment and the flag reads "not zero" one cycle later.
+    reg lost;
+
+    always @(posedge clk or negedge core_rst_n) begin
+        if (!core_rst_n)
+            lost <= 1'b0;
+        else
+            lost <= lost | drops_full[0] | drops_late[0] | overruns[0];
+    end
+
     snapshot_writer u_writer (
         .clk(clk),
         .rst_n(core_rst_n),
@@ -442,6 +453,7 @@
         .table_wdata(table_wdata),
         .core_idle(core_idle),
         .filling(filling),
+        .lost(lost),
         .candidates(candidates),
         .drops_full(drops_full),
         .drops_late(drops_late),
--- a/rtl/register_block.v
+++ b/rtl/register_block.v
@@ -26,6 +26,7 @@
 
     input  wire        core_idle,
     input  wire [1:0]  filling,
+    input  wire        lost,
     input  wire [15:0] candidates,
     input  wire [15:0] drops_full,
     input  wire [15:0] drops_late,
@@ -48,17 +49,20 @@
 );
 
     // each reset seen in the other domain
+    // Assertion is synchronized as well as release, because each domain
+    // takes decisions on the other's reset. An asynchronous copy would reach
+    // the flops of the access sequence at different times.
     wire core_up;
     wire reg_up;
 
-    reset_sync u_core_reset_seen (
+    reset_seen u_core_reset_seen (
         .clk(reg_clk),
         .rst_n_in(core_rst_n),
         .scan_mode(scan_mode),
         .rst_n_out(core_up)
     );
 
-    reset_sync u_reg_reset_seen (
+    reset_seen u_reg_reset_seen (
         .clk(clk),
         .rst_n_in(reg_rst_n),
         .scan_mode(scan_mode),
@@ -96,7 +100,7 @@
     // core status bits for STATUS
     // These synchronizers have no reset, so that STATUS is right in the
     // first cycle after a register reset.
-    wire [2:0] core_status;
+    wire [3:0] core_status;
 
     sync_bit u_filling0_sync (
         .clk(reg_clk),
@@ -119,6 +123,13 @@
         .q(core_status[2])
     );
 
+    sync_bit u_lost_sync (
+        .clk(reg_clk),
+        .rst_n(1'b1),
+        .d(lost),
+        .q(core_status[3])
+    );
+
     register_host u_host (
         .reg_clk(reg_clk),
         .reg_rst_n(reg_rst_n),
--- a/rtl/register_host.v
+++ b/rtl/register_host.v
@@ -14,7 +14,7 @@
     output reg         reg_ack,
     output reg  [31:0] reg_rdata,
 
-    input  wire [2:0]  core_status,
+    input  wire [3:0]  core_status,
 
     output reg         request_toggle,
     output reg  [1:0]  bus_kind,
@@ -29,7 +29,7 @@
     localparam [1:0] KIND_TABLE = 2'd2;
     localparam [1:0] KIND_READ = 2'd3;
 
-    localparam [31:0] BLOCK_ID = 32'h54424631;
+    localparam [31:0] BLOCK_ID = 32'h54424632;
 
     // access sequence, one-hot
     reg state_idle;
@@ -79,7 +79,7 @@
             8'h01: local_value = {31'd0, control};
             8'h02: local_value = {16'd0, threshold};
             8'h03: local_value = {19'd0, scale};
-            8'h04: local_value = {27'd0, refused, !core_up, core_status};
+            8'h04: local_value = {26'd0, core_status[3], refused, !core_up, core_status[2:0]};
             8'h10: local_value = {24'd0, table_address};
             8'h11: local_value = table_low;
             default: local_value = 32'd0;
@@ -170,12 +170,16 @@
         .gated_clk(update_clk)
     );
 
-    wire table_refused = finish_in_reset | response_data[0];
+    // The core's end of the link clears at once, and its cleared response
+    // toggle can pass the synchronizer a cycle before core_up falls. An access
+    // that ends as the core goes down is therefore finished as in reset.
+    wire finished_in_reset = finish_in_reset | !core_up;
+    wire table_refused = finished_in_reset | response_data[0];
 
     reg [31:0] response_value;
 
     always @(*) begin
-        if (state_finish & !finish_in_reset & read_core)
+        if (state_finish & !finished_in_reset & read_core)
             response_value = response_data;
         else if (write_table)
             response_value = {31'd0, state_finish ? table_refused : 1'b1};
--- /dev/null
+++ b/rtl/reset_seen.v
@@ -0,0 +1,25 @@
+// Reset seen in another domain
+
+module reset_seen (
+    input  wire clk,
+    input  wire rst_n_in,
+    input  wire scan_mode,
+    output wire rst_n_out
+);
+
+    reg stage1;
+    reg stage2;
+
+    always @(posedge clk) begin
+        stage1 <= rst_n_in;
+        stage2 <= stage1;
+    end
+
+    reset_mux u_bypass (
+        .functional_rst_n(stage2),
+        .test_rst_n(rst_n_in),
+        .scan_mode(scan_mode),
+        .rst_n_out(rst_n_out)
+    );
+
+endmodule
