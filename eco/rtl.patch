diff --git a/rtl/atomic_unit.v b/rtl/atomic_unit.v
index 15077f6..f599dbb 100644
--- a/rtl/atomic_unit.v
+++ b/rtl/atomic_unit.v
@@ -181,7 +181,8 @@ module atomic_unit (
 
   wire mismatch = beat_valid && target && !column_bad && merge_cmd == CMD_CAS && !equal;
 
-  assign rmw_response_write = beat_valid && target && (merge_cmd == CMD_ADD || merge_cmd == CMD_CAS);
+  assign rmw_response_write = beat_valid && target &&
+                              (merge_cmd == CMD_ADD || merge_cmd == CMD_CAS || merge_cmd == CMD_BIT_WRITE);
 
   wire        operation_clk;
   reg [127:0] o_data;
diff --git a/rtl/rsp_path.v b/rtl/rsp_path.v
index 52df670..5aeede5 100644
--- a/rtl/rsp_path.v
+++ b/rtl/rsp_path.v
@@ -62,6 +62,7 @@ module rsp_path (
   localparam CMD_READ_LOCK = 4'd2;
   localparam CMD_ADD = 4'd5;
   localparam CMD_CAS = 4'd6;
+  localparam CMD_BIT_WRITE = 4'd7;
   localparam STATUS_OK = 3'd0;
   localparam STATUS_CORRECTED = 3'd1;
   localparam STATUS_NOT_LOCKED = 3'd3;
@@ -240,7 +241,7 @@ module rsp_path (
 
   wire head_valid = table_head != table_ready;
   wire head_read = (head_cmd == CMD_READ) | (head_cmd == CMD_READ_LOCK);
-  wire head_atomic = (head_cmd == CMD_ADD) | (head_cmd == CMD_CAS);
+  wire head_atomic = (head_cmd == CMD_ADD) | (head_cmd == CMD_CAS) | (head_cmd == CMD_BIT_WRITE);
   wire head_refused = (head_status == STATUS_NOT_LOCKED) | (head_status == STATUS_BAD_REQUEST);
   wire head_has_data = (head_read | head_atomic) & ~head_refused;
   wire [2:0] head_last_beat = head_read ? head_length : 3'd0;
