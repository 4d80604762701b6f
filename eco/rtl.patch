--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -235,9 +235,13 @@
         end
     end
 
+    // STATUS shows MBIST_BUSY through the done pulse too, because mbist_done_flag is set only
+    // at the edge that ends the pulse, and a read in that cycle would otherwise see neither bit.
+    wire status_mbist_busy = mbist_busy || mbist_done;
+
     wire [15:0] status = {2'd0, no_adc_clk_flag, llr_done_flag, config_refused, need_restart,
                           frame_done_flag, fifo_overflow_flag, tone_write_refused, mbist_refused,
-                          mbist_fail_flag, mbist_done_flag, mbist_busy, chain_idle, rx_active, clear_busy};
+                          mbist_fail_flag, mbist_done_flag, status_mbist_busy, chain_idle, rx_active, clear_busy};
 
     // configuration, with the thresholds in their holding registers
     reg [15:0]  erase_hold;
