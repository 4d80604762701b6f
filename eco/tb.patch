--- a/tb/plrx_tb.sv
+++ b/tb/plrx_tb.sv
@@ -736,6 +736,9 @@
     int symbols_counted = 0;
     int symbol_cycles_max = 0;
 
+    // from an accepted MBIST_START until MBIST_DONE is cleared or rst_n
+    bit mbist_started = 1'b0;
+
     function automatic logic [15:0] reset_value(int address);
         case (address)
             REG_CHIP_ID: return 16'h504C;
@@ -802,6 +805,7 @@
         map0_written = '{default: 4'h0};
         frames_counted = 0;
         symbols_counted = 0;
+        mbist_started = 1'b0;
     endfunction
 
     function automatic void model_detection();
@@ -876,6 +880,9 @@
         end
         spi_write(1'b0, 16'(address), data, cs_tail);
         model_write(address, data);
+        if (address == REG_STATUS && (data & MBIST_DONE) != 16'h0) begin
+            mbist_started = 1'b0;
+        end
     endtask
 
     task automatic reg_read(int address, output logic [15:0] data);
@@ -907,6 +914,9 @@
                 fail($sformatf("irq was high before a STATUS read of %04x", value));
             end
         end
+        if (mbist_started && (value & (MBIST_BUSY | MBIST_DONE)) == 16'h0) begin
+            fail($sformatf("STATUS %04x after MBIST_START shows neither MBIST_BUSY nor MBIST_DONE", value));
+        end
     endtask
 
     task automatic status_expect(logic [15:0] set_bits, logic [15:0] clear_bits, string what);
@@ -2085,6 +2095,15 @@
         wait_ns(1.0);
         reg_write(REG_CTRL, ctrl_kept() | MBIST_START);
         start = cs_rise_time;
+        mbist_started = 1'b1;
+    endtask
+
+    // The read's 24th spi_sclk edge falls where the 40th edge of a write would, whose chip select
+    // rises offset cycles after that of MBIST_START. Both requests then leave at the same clk
+    // phase, so the read is executed at edge S + offset, S being the edge of MBIST_START.
+    task automatic status_after_start(real start, int offset, output logic [15:0] value);
+        wait_until(start + offset * clk_period - (cs_to_edge_ns + 47 * SPI_HALF_NS));
+        read_status(value);
     endtask
 
     localparam int MARCH_MIN_CYCLES = 10240;
@@ -2095,10 +2114,37 @@
     localparam int STOP_TIMEOUT_CYCLES = 512;
     localparam int STOP_TIMEOUT_SLACK = 12;
 
+    // a time-out ends at edge M = S + 514
+    localparam int STOP_TIMEOUT_END = 514;
+
+    // STATUS read at each edge from M - 2 to M + 2 of a time-out, one MBIST_START for each. Up to
+    // M it shows MBIST_BUSY alone, and from M + 1 the three flags of the time-out.
+    task automatic status_sweep_at_timeout(string state);
+        real start;
+        int cycles;
+        logic [15:0] value;
+        logic [15:0] expected;
+        logic [15:0] shown;
+
+        for (int offset = STOP_TIMEOUT_END - 2; offset <= STOP_TIMEOUT_END + 2; offset++) begin
+            start_mbist(start);
+            status_after_start(start, offset, value);
+            expected = (offset <= STOP_TIMEOUT_END) ? MBIST_BUSY : (MBIST_DONE | MBIST_FAIL | MBIST_NO_ADC_CLK);
+            shown = value & (MBIST_BUSY | MBIST_DONE | MBIST_FAIL | MBIST_NO_ADC_CLK);
+            note($sformatf("STATUS %04x at S + %0d of a time-out", value, offset));
+            if (shown != expected) begin
+                fail($sformatf("STATUS %04x at S + %0d of an MBIST time-out, adc_clk %s, needs MBIST bits %04x",
+                               value, offset, state, expected));
+            end
+            wait_irq(start, 2000, $sformatf("MBIST time-out in the STATUS sweep, adc_clk %s", state), cycles);
+            clear_sticky(MBIST_DONE | MBIST_FAIL | MBIST_NO_ADC_CLK);
+        end
+    endtask
+
     // DR-33: adc_clk stopped while the receiver runs, or in the handshake that stops it, so the
     // FIFO's stop is never acknowledged. MBIST must end on its own after 512 cycles, touch no
     // macro and leave NEED_RESTART and the tone state as they were. adc_clk then runs again.
-    task automatic mbist_without_adc_clk(bit dropping, bit keep_flags = 1'b0);
+    task automatic mbist_without_adc_clk(bit dropping, bit keep_flags = 1'b0, bit sweep = 1'b0);
         string state;
         real start;
         int cycles;
@@ -2149,6 +2195,9 @@
         if (!keep_flags) begin
             clear_sticky(MBIST_DONE | MBIST_FAIL | MBIST_NO_ADC_CLK);
         end
+        if (sweep) begin
+            status_sweep_at_timeout(state);
+        end
 
         // adc_clk back, and the drop that waited for it ends
         adc_stopped = 1'b0;
@@ -2231,7 +2280,7 @@
 
         // DR-33: the time-out, with adc_clk stopped while the receiver runs and while it drops.
         // A restart keeps the sticky bits of the second.
-        mbist_without_adc_clk(1'b0);
+        mbist_without_adc_clk(1'b0, 1'b0, 1'b1);
         mbist_without_adc_clk(1'b1, 1'b1);
         reg_write(REG_CTRL, IRQ_ENABLE | RESTART);
         wait_clear_done("RESTART after an MBIST time-out");
@@ -2308,6 +2357,17 @@
         end
         note($sformatf("MBIST ends for a RESTART %0d cycles after MBIST_START", boundary));
 
+        // one STATUS read at M of a full run, which still shows MBIST_BUSY and not yet MBIST_DONE
+        start_mbist(march_start);
+        status_after_start(march_start, boundary, value);
+        note($sformatf("STATUS %04x at the end of a full MBIST run", value));
+        if ((value & (MBIST_BUSY | MBIST_DONE)) != MBIST_BUSY) begin
+            fail($sformatf("STATUS %04x at the edge at which a full MBIST run ends, needs MBIST_BUSY and no MBIST_DONE",
+                           value));
+        end
+        wait_irq(march_start, MARCH_MAX_CYCLES + 2000, "MBIST with a STATUS read at its end", march_cycles);
+        clear_sticky(MBIST_DONE);
+
         // RESTART, map 0 again, and a clean frame
         reg_write(REG_CTRL, IRQ_ENABLE | RX_ENABLE | RESTART);
         wait_clear_done("RESTART after MBIST");
