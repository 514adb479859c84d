diff -ru a/tb/raiatea_npu_tb.sv b/tb/raiatea_npu_tb.sv
--- a/tb/raiatea_npu_tb.sv
+++ b/tb/raiatea_npu_tb.sv
@@ -2922,6 +2922,248 @@
     end
   endtask
 
+  // The ring and the core each decode a CNT_CLR write (design review, row
+  // E17), so writes that carry bit 3 elsewhere, and a CTRL write without it,
+  // must leave both WDROP and the counters.
+  task test_eco2_clear_decode;
+    integer   count;
+    integer   index;
+    reg [7:0] ecc;
+    reg [7:0] frames_read;
+    reg [7:0] status;
+    reg [7:0] address;
+    reg [7:0] value;
+    reg [7:0] ctrl;
+    begin
+      load_case("smoke");
+      start_run;
+
+      // ECC_CNT, FRAMES, ECC_DED and FRAME_ERR set
+      load_with_errors(1'b1);
+      calibrate_frame(1'b1, count);
+      stray_frame(1);
+      wait_copy(result_take_time);
+      read_counters(ecc, frames_read, status);
+      if (ecc == 8'd0 || frames_read != 8'd3 || (status & 8'h7f) != (LOADED | ECC_DED | FRAME_ERR))
+        stop($sformatf("bench: ECC_CNT %0d, FRAMES %0d, STATUS 0x%02h after three frames over single and double errors",
+                       ecc, frames_read, status));
+
+      // WDROP from a CNT_CLR write that the busy crossing refuses
+      set_core_period(SLOW_CORE_NS);
+      plan_write(0);
+      planned_write(0, 8'h06, 8'h00, FOLLOW_WRITE, ADDR_CTRL, RUN | ECC_INJ1 | CNT_CLR);
+      set_core_period(period_ns);
+      wait_copy($realtime);
+      expect_counters(ecc, 3, LOADED | ECC_DED | FRAME_ERR | WDROP, "after a CNT_CLR write refused by the busy crossing");
+      expect_register(ADDR_CTRL, 8'hff, RUN, "CTRL after a CNT_CLR write refused by the busy crossing");
+
+      // Bit 3 written to ECC_CNT, STATUS, 0x0A and 0x82, then CTRL written
+      // with bits 0 to 2. None of them clears anything.
+      ctrl = RUN;
+      for (index = 0; index < 5; index = index + 1) begin
+        case (index)
+          0: address = ADDR_ECC_CNT;
+          1: address = ADDR_STATUS;
+          2: address = 8'h0a;
+          3: address = 8'h82;
+          default: address = ADDR_CTRL;
+        endcase
+        value = address == ADDR_CTRL ? RUN | ECC_INJ1 | ECC_INJ2 : CNT_CLR;
+        if (address == ADDR_CTRL)
+          ctrl = value;
+        reg_write(address, value);
+        wait_copy($realtime);
+        expect_counters(ecc, 3, LOADED | ECC_DED | FRAME_ERR | WDROP,
+                        $sformatf("after a write of 0x%02h to address 0x%02h", value, address));
+        expect_register(ADDR_CTRL, 8'hff, ctrl, $sformatf("CTRL after a write of 0x%02h to address 0x%02h", value, address));
+      end
+
+      // a CTRL write of CNT_CLR alone clears them all
+      reg_write(ADDR_CTRL, CNT_CLR);
+      wait_copy($realtime);
+      expect_counters(8'd0, 8'd0, LOADED, "after a CTRL write of 0x08");
+      expect_register(ADDR_CTRL, 8'hff, 8'h00, "CTRL after a CTRL write of 0x08");
+    end
+  endtask
+
+  // ECO 3: mbist_mode alone leaves the SRAMs to the core, so a mode change
+  // after a load's last word cannot reach the descriptor read, and a pixel
+  // word waiting for a bank costs an issue cycle less often with G even.
+  //
+  // Each point loads the image again, raises mbist_mode just after edge
+  // 'delay' from the edge that takes the last word, for 'hold' cycles, and
+  // runs one frame. A point that fails ends with a core reset, so that the
+  // next starts clean, and its own load is still made.
+  localparam MODE_LAST_DELAY = 32;
+  localparam MODE_LONGEST_HOLD = 6;
+
+  task test_eco3_mode_after_load;
+    integer   hold;
+    integer   delay;
+    integer   count;
+    integer   points;
+    integer   failures;
+    integer   frame;
+    integer   errors_before;
+    integer   wrong_before;
+    reg [7:0] status;
+    reg [7:0] ctrl;
+    string    failed;
+    begin
+      load_case("few_layers");
+      start_run;
+      ready_mode = READY_ALWAYS;
+      pix_gaps = 1'b0;
+      points = 0;
+      failures = 0;
+      failed = "";
+      for (hold = 1; hold <= MODE_LONGEST_HOLD; hold = hold + 1)
+        for (delay = 0; delay <= MODE_LAST_DELAY; delay = delay + 1) begin
+          errors_before = errors;
+          wrong_before = mismatches;
+          frame = points % frames;
+          points = points + 1;
+
+          // load, last word at edge t
+          halt_engine(ctrl);
+          queue_image(0, 1'b1);
+          count = 0;
+          while (wld_head < wld_tail && count < 4 * image_words + 200) begin
+            @(posedge core_clk);
+            #0.01;
+            count = count + 1;
+          end
+          if (wld_head < wld_tail)
+            stop($sformatf("weight port took %0d of %0d words in %0d cycles", wld_head, wld_tail, count));
+
+          // mbist_mode with mbist_start low
+          repeat (delay) @(posedge core_clk);
+          #0.01;
+          if (core_cycle != last_wld_cycle + delay)
+            stop($sformatf("bench: mbist_mode planned at edge %0d after the last word rises at edge %0d",
+                           delay, core_cycle - last_wld_cycle));
+          mbist_mode = 1'b1;
+          repeat (hold) @(posedge core_clk);
+          #0.01;
+          mbist_mode = 1'b0;
+          repeat (300) @(posedge core_clk);
+          reg_read(ADDR_STATUS, status);
+          if (status != LOADED)
+            fail($sformatf("STATUS reads 0x%02h after mbist_mode was high for %0d cycles from edge %0d after a load's last word, expected 0x01",
+                           status, hold, delay));
+
+          // one frame, with a time-out
+          set_ctrl(RUN);
+          expect_frame(frame);
+          queue_frame(frame, -1);
+          count = 0;
+          while (res_next < res_end && count < frame_limit(1)) begin
+            @(posedge core_clk);
+            count = count + 1;
+          end
+          if (res_next < res_end) begin
+            reg_read(ADDR_STATUS, status);
+            fail($sformatf("frame after mbist_mode at edge %0d for %0d cycles: %0d of %0d result words after %0d cycles, STATUS 0x%02h",
+                           delay, hold, res_next - frame * frame_results, frame_results, count, status));
+          end
+          else
+            wait_quiet(50);
+
+          if (errors > errors_before) begin
+            if (res_next < res_end)
+              $display("mbist_mode at edge %0d for %0d cycles: STATUS 0x%02h, %0d of %0d result words differ, frame not finished",
+                       delay, hold, status, mismatches - wrong_before, frame_results);
+            else
+              $display("mbist_mode at edge %0d for %0d cycles: STATUS 0x%02h, %0d of %0d result words differ",
+                       delay, hold, status, mismatches - wrong_before, frame_results);
+            failures = failures + 1;
+            failed = {failed, $sformatf(" %0d/%0d", delay, hold)};
+            core_reset_assert;
+            repeat (4) @(posedge core_clk);
+            core_reset_release;
+            repeat (20) @(posedge ring_clk);
+            reg_poll(ADDR_STATUS, 8'hff, 8'h00, 40, "STATUS after the core reset behind a failed point");
+          end
+        end
+
+      $display("mbist_mode after a load: %0d points, edges 0 to %0d from the last word, held 1 to %0d cycles, %0d failed",
+               points, MODE_LAST_DELAY, MODE_LONGEST_HOLD, failures);
+      if (failures > 0) begin
+        $display("failed points (edge/hold):%s", failed);
+        fail($sformatf("%0d of %0d points failed", failures, points));
+      end
+    end
+  endtask
+
+  // output rows at the result port
+  reg     row_watch;
+  integer row_size;
+  integer row_clock;
+  integer row_words;
+  integer row_end [0:1023];
+
+  always @(posedge core_clk) begin
+    row_clock = row_clock + 1;
+    if (row_watch && res_valid && res_ready) begin
+      row_words = row_words + 1;
+      if (row_words % row_size == 0 && row_words / row_size <= 1024)
+        row_end[row_words / row_size - 1] = row_clock;
+    end
+  end
+
+  // With one channel group an output row is one unit. From row 3 on the
+  // pixels are in ahead of the unit, so the time between the last result
+  // words of two rows is the unit's issue time.
+  task test_eco3_even_g_rate;
+    integer row;
+    integer row_steps;
+    integer limit;
+    integer cycles;
+    integer worst;
+    integer total;
+    real    mean;
+    string  listing;
+    begin
+      load_case("even_g");
+      start_run;
+      if (frame_results != rows * words_per_row * lanes || rows < 5)
+        stop("bench: the case must have one channel group and five rows or more");
+      row_steps = frame_steps / rows;
+      limit = $rtoi($floor(row_steps / 0.95));
+      load_image(0, 0);
+      set_ctrl(RUN);
+
+      row_size = frame_results / rows;
+      row_words = 0;
+      row_watch = 1'b1;
+      ready_mode = READY_ALWAYS;
+      pix_gaps = 1'b0;
+      run_frame(0);
+      row_watch = 1'b0;
+      wait_quiet(100);
+      check_counters(LOADED, 1, "after the frame");
+
+      worst = 0;
+      total = 0;
+      listing = "";
+      for (row = 3; row < rows; row = row + 1) begin
+        cycles = row_end[row] - row_end[row - 1];
+        listing = {listing, $sformatf(" %0d", cycles)};
+        total = total + cycles;
+        if (cycles > worst)
+          worst = cycles;
+        if (cycles > limit)
+          fail($sformatf("output row %0d took %0d cycles for its %0d steps, more than %0d (a lane rate under 95%%)",
+                         row, cycles, row_steps, limit));
+      end
+      mean = 1.0 * total / (rows - 3);
+      $display("cycles of output rows 3 to %0d, %0d steps each:%s", rows - 1, row_steps, listing);
+      $display("FIGURE even_g_unit_cycles_worst %0d", worst);
+      $display("FIGURE even_g_unit_cycles_mean %0.1f", mean);
+      $display("FIGURE even_g_lane_rate_pct %0.2f", 100.0 * row_steps / mean);
+    end
+  endtask
+
   // watchdog, extended by every test of a run
   real watchdog_ns;
 
@@ -2982,6 +3224,10 @@
       held_phase = -1.0;
       frame_cycles = 0;
       trial_cycles = 0;
+      row_watch = 1'b0;
+      row_size = 1;
+      row_clock = 0;
+      row_words = 0;
     end
   endtask
 
@@ -3121,6 +3367,18 @@
         watchdog_ns = watchdog_ns + 50000.0;
         test_eco2_config;
       end
+      else if (test_name == "eco2_clear_decode") begin
+        watchdog_ns = watchdog_ns + 100000.0;
+        test_eco2_clear_decode;
+      end
+      else if (test_name == "eco3_mode_after_load") begin
+        watchdog_ns = watchdog_ns + 4000000.0;
+        test_eco3_mode_after_load;
+      end
+      else if (test_name == "eco3_even_g_rate") begin
+        watchdog_ns = watchdog_ns + 100000.0;
+        test_eco3_even_g_rate;
+      end
       else
         stop({"unknown test ", test_name});
     end
