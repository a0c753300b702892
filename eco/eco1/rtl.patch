# ============================================================================
# rtl.patch: ECO 1, error event on a LOAD of a poisoned beat
# ============================================================================

--- a/rtl/pwe_slice_core.sv
+++ b/rtl/pwe_slice_core.sv
@@ -225,7 +225,8 @@
 
     logic error_event;
 
-    assign error_event = (load_fire & (~window_open | offset_wrap))
+    // read_error also stands for a LOAD without an open window
+    assign error_event = (load_fire & (read_error | offset_wrap))
                        | (advance_fire & ~(window_open & next_in_packet));
 
     always_ff @(posedge clk) begin
