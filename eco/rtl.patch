diff -ruN a/rtl/ahb_registers.v b/rtl/ahb_registers.v
--- a/rtl/ahb_registers.v
+++ b/rtl/ahb_registers.v
@@ -33,7 +33,8 @@
     output reg         status_refresh,
     input  wire        status_snapshot_busy,
     input  wire [15:0] status_snapshot_frames,
-    input  wire [7:0]  status_snapshot_errors
+    input  wire [7:0]  status_snapshot_errors,
+    input  wire        status_snapshot_error_flag
 );
 
     // =======================================================================
@@ -357,6 +358,21 @@
     end
 
     // =======================================================================
+    // Early end flag
+    // =======================================================================
+
+    // Loads by enable on the free-running hclk, not behind u_status_gate,
+    // since the spare flops that carry it in a metal fix hang on that tree
+    reg error_flag;
+
+    always @(posedge hclk or negedge hresetn) begin
+        if (!hresetn)
+            error_flag <= 1'b0;
+        else if (status_capture)
+            error_flag <= status_snapshot_error_flag;
+    end
+
+    // =======================================================================
     // Status bits
     // =======================================================================
 
@@ -375,7 +391,9 @@
 
     // The comparison runs one cycle after the capture, on registers of this
     // domain only. The first status after hresetn only sets the reference.
-    assign frame_error_set = status_updated & previous_received & (errors != previous_errors) & (errors != 8'd0);
+    // The early end flag sets the bit from any capture, the first included.
+    assign frame_error_set = status_updated & previous_received & (errors != previous_errors) & (errors != 8'd0)
+                           | (status_updated & error_flag);
 
     // A set wins over a clear in the same cycle
     always @(posedge hclk or negedge hresetn) begin
diff -ruN a/rtl/settings_sync.v b/rtl/settings_sync.v
--- a/rtl/settings_sync.v
+++ b/rtl/settings_sync.v
@@ -19,6 +19,7 @@
     input  wire        status_busy,
     input  wire [15:0] status_frames,
     input  wire [7:0]  status_errors,
+    input  wire        status_error_step,
 
     output reg         settings_request,
     input  wire        settings_acknowledge,
@@ -34,6 +35,7 @@
     output reg         status_snapshot_busy,
     output reg  [15:0] status_snapshot_frames,
     output reg  [7:0]  status_snapshot_errors,
+    output reg         status_snapshot_error_flag,
 
     output wire        busy,
     output wire        handshake_active
@@ -212,6 +214,32 @@
     end
 
     // =======================================================================
+    // Early end flag
+    // =======================================================================
+
+    // Set by each step of status_errors and cleared by each status pulse, so
+    // that a step which leaves the count at 0 still reaches FRAME_ERROR. A
+    // step in the pulse's cycle misses that snapshot and keeps the flag set.
+    // Both flops load by enable on clk, not behind u_status_gate, since the
+    // spare flops that carry them in a metal fix hang on the core branch.
+    reg status_error_flag;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            status_error_flag <= 1'b0;
+        else
+            status_error_flag <= status_error_step | (status_error_flag & ~status_pulse);
+    end
+
+    // Snapshot bit
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            status_snapshot_error_flag <= 1'b0;
+        else if (status_pulse)
+            status_snapshot_error_flag <= status_error_flag;
+    end
+
+    // =======================================================================
     // Activity
     // =======================================================================
 
diff -ruN a/rtl/slot_control.v b/rtl/slot_control.v
--- a/rtl/slot_control.v
+++ b/rtl/slot_control.v
@@ -31,6 +31,7 @@
     output reg         status_busy,
     output reg  [15:0] status_frames,
     output reg  [7:0]  status_errors,
+    output wire        status_error_step,
 
     input  wire        out_room,
     input  wire        frame_done,
@@ -354,4 +355,6 @@
         end
     end
 
+    assign status_error_step = frame_end & error_seen;
+
 endmodule
diff -ruN a/rtl/tikopia_suu.v b/rtl/tikopia_suu.v
--- a/rtl/tikopia_suu.v
+++ b/rtl/tikopia_suu.v
@@ -142,6 +142,7 @@
     wire        status_busy;
     wire [15:0] status_frames;
     wire [7:0]  status_errors;
+    wire        status_error_step;
 
     wire        left_ready;
     wire        right_ready;
@@ -211,6 +212,7 @@
         .status_busy    (status_busy),
         .status_frames  (status_frames),
         .status_errors  (status_errors),
+        .status_error_step (status_error_step),
         .out_room       (out_room),
         .frame_done     (frame_done),
         .slot_go        (slot_go),
@@ -431,6 +433,7 @@
     wire        status_snapshot_busy;
     wire [15:0] status_snapshot_frames;
     wire [7:0]  status_snapshot_errors;
+    wire        status_snapshot_error_flag;
 
     settings_sync u_settings_sync (
         .clk                      (core_clk),
@@ -447,6 +450,7 @@
         .status_busy              (status_busy),
         .status_frames            (status_frames),
         .status_errors            (status_errors),
+        .status_error_step        (status_error_step),
         .settings_request         (settings_request),
         .settings_acknowledge     (settings_acknowledge),
         .settings_snapshot_valid  (settings_snapshot_valid),
@@ -460,6 +464,7 @@
         .status_snapshot_busy     (status_snapshot_busy),
         .status_snapshot_frames   (status_snapshot_frames),
         .status_snapshot_errors   (status_snapshot_errors),
+        .status_snapshot_error_flag (status_snapshot_error_flag),
         .busy                     (handshake_busy),
         .handshake_active         (handshake_active)
     );
@@ -491,7 +496,8 @@
         .status_refresh           (status_refresh),
         .status_snapshot_busy     (status_snapshot_busy),
         .status_snapshot_frames   (status_snapshot_frames),
-        .status_snapshot_errors   (status_snapshot_errors)
+        .status_snapshot_errors   (status_snapshot_errors),
+        .status_snapshot_error_flag (status_snapshot_error_flag)
     );
 
     // =======================================================================
