--- a/rtl/cfg_parser.sv
+++ b/rtl/cfg_parser.sv
@@ -98,6 +98,27 @@
   end
 
   // ----------------------------------------------------------------------------
+  // Shadow bank written (status byte 12, bit 2)
+  // ----------------------------------------------------------------------------
+
+  // The flag tells whether the bank that active_bank_q shows as shadow has
+  // been written since it became shadow. Any change of the active bank
+  // clears it: a swap that applies, and rst_core making bank 0 active while
+  // bank 1 was. A word issued in the cycle in which the change is seen sets
+  // it, since that word is written after the change.
+  logic active_bank_seen;
+  logic bank_changed;
+  logic shadow_written;
+  logic shadow_written_now;
+
+  assign bank_changed       = active_bank_q != active_bank_seen;
+  assign shadow_written_now = shadow_written && !bank_changed;
+
+  always_ff @(posedge q_clk) begin
+    active_bank_seen <= active_bank_q;
+  end
+
+  // ----------------------------------------------------------------------------
   // Beat checks
   // ----------------------------------------------------------------------------
 
@@ -295,6 +316,7 @@
       segment_value  <= 4'd0;
       status_pending <= 1'b0;
       status_toggle  <= 1'b0;
+      shadow_written <= 1'b0;
       crc_errors     <= 16'd0;
       framing_errors <= 16'd0;
       command_errors <= 16'd0;
@@ -306,6 +328,9 @@
         coef_write <= 1'b0;
       end
 
+      // Each weight word is issued from the WEIGHTS state
+      shadow_written <= shadow_written_now || (state == WEIGHTS);
+
       // Status request level
       if (status_toggle && status_taken_q) begin
         status_toggle <= 1'b0;
@@ -383,7 +408,7 @@
               end
               default: begin
                 if (!status_merge) begin
-                  status_words <= {STOP_FLAG, 16'd0, engine_segment, 2'b00, engine_armed, active_bank_q,
+                  status_words <= {STOP_FLAG, 16'd0, engine_segment, 1'b0, shadow_written_now, engine_armed, active_bank_q,
                                    resync_frames, skipped_frames, vector_errors, command_errors,
                                    framing_errors, crc_errors, STATUS_LENGTH, slice_address,
                                    packet_source, START_FLAG};
