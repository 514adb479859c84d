diff -ru a/tb/raiatea_npu_tb.sv b/tb/raiatea_npu_tb.sv
--- a/tb/raiatea_npu_tb.sv
+++ b/tb/raiatea_npu_tb.sv
@@ -321,6 +321,12 @@
   real    stray_take_time;
   real    result_take_time;
 
+  // A test that sums up each of its points may hold back the lines of wrong
+  // result words and print the first of a point itself.
+  reg     quiet_words;
+  string  first_mismatch;
+  string  mismatch_text;
+
   // RUN has read back set over the ring, and no write has cleared it since
   reg     run_on;
 
@@ -400,9 +406,16 @@
       else begin
         if ({res_first, res_data} !== results[res_next][64:0]) begin
           mismatches = mismatches + 1;
-          fail($sformatf("result word %0d of frame %0d: got first %0d data 0x%016h, expected first %0d data 0x%016h",
-                         res_next % frame_results, res_next / frame_results, res_first, res_data,
-                         results[res_next][64], results[res_next][63:0]));
+          mismatch_text = $sformatf("result word %0d of frame %0d: got first %0d data 0x%016h, expected first %0d data 0x%016h",
+                                    res_next % frame_results, res_next / frame_results, res_first, res_data,
+                                    results[res_next][64], results[res_next][63:0]);
+          if (quiet_words) begin
+            errors = errors + 1;
+            if (first_mismatch == "")
+              first_mismatch = mismatch_text;
+          end
+          else
+            fail(mismatch_text);
         end
         res_next = res_next + 1;
         measure_last = core_cycle;
@@ -2922,6 +2935,435 @@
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
+  // Each point of the sweep loads the image again, raises mbist_mode just
+  // after edge 'delay' from the edge that takes the last word, for 'hold'
+  // cycles, and runs one frame. Three more points load, then pulse
+  // mbist_mode early and late in a frame and between two frames. A point
+  // that fails ends with a core reset, so that the next starts clean, and
+  // its own load is still made.
+  localparam MODE_EVERY_HOLD = 32;
+  localparam MODE_LAST_DELAY = 110;
+  localparam MODE_LONGEST_HOLD = 6;
+  localparam MODE_WORD_POINTS = 8;
+  localparam MODE_PULSE = 3;
+  localparam MODE_EARLY = 8;
+  localparam MODE_LATE = 40;
+
+  integer mode_points;
+  integer mode_failures;
+  integer mode_errors_before;
+  integer mode_wrong_before;
+  integer mode_words;
+  string  mode_problems;
+
+  task mode_problem(input string text);
+    begin
+      errors = errors + 1;
+      mode_problems = {mode_problems, ", ", text};
+    end
+  endtask
+
+  task mode_point_start;
+    begin
+      mode_points = mode_points + 1;
+      mode_errors_before = errors;
+      mode_wrong_before = mismatches;
+      mode_words = 0;
+      mode_problems = "";
+      first_mismatch = "";
+    end
+  endtask
+
+  // one line for every failing point, past the bench's cap on failure
+  // lines, and the first wrong word of the first few
+  task mode_point_end(input string what);
+    begin
+      if (mismatches > mode_wrong_before)
+        mode_problems = {mode_problems, $sformatf(", %0d of %0d result words differ",
+                                                  mismatches - mode_wrong_before, mode_words)};
+      if (errors > mode_errors_before) begin
+        mode_failures = mode_failures + 1;
+        $display("BENCH FAIL %s at %t: mbist_mode %s%s", test_name, $realtime, what,
+                 mode_problems == "" ? ", see above" : mode_problems);
+        if (mode_failures <= MODE_WORD_POINTS && first_mismatch != "")
+          $display("  first wrong word: %s", first_mismatch);
+        core_reset_assert;
+        repeat (4) @(posedge core_clk);
+        core_reset_release;
+        repeat (20) @(posedge ring_clk);
+        reg_poll(ADDR_STATUS, 8'hff, 8'h00, 40, "STATUS after the core reset behind a failed point");
+      end
+    end
+  endtask
+
+  // The load ends just after the edge that takes its last word. The sweep
+  // loads hundreds of times, so the stream queues start again at 0 once
+  // they are empty.
+  task mode_load;
+    reg [7:0] ctrl;
+    integer   count;
+    begin
+      halt_engine(ctrl);
+      if (wld_head == wld_tail) begin
+        wld_head = 0;
+        wld_tail = 0;
+      end
+      if (pix_head == pix_tail) begin
+        pix_head = 0;
+        pix_tail = 0;
+      end
+      queue_image(0, 1'b1);
+      count = 0;
+      while (wld_head < wld_tail && count < 4 * image_words + 200) begin
+        @(posedge core_clk);
+        #0.01;
+        count = count + 1;
+      end
+      if (wld_head < wld_tail)
+        stop($sformatf("weight port took %0d of %0d words in %0d cycles", wld_head, wld_tail, count));
+    end
+  endtask
+
+  task mode_pulse(input integer hold);
+    begin
+      mbist_mode = 1'b1;
+      repeat (hold) @(posedge core_clk);
+      #0.01;
+      mbist_mode = 1'b0;
+    end
+  endtask
+
+  task mode_frame_start(input integer frame);
+    begin
+      expect_frame(frame);
+      queue_frame(frame, -1);
+      mode_words = mode_words + frame_results;
+    end
+  endtask
+
+  // the rest of the frame, with a time-out
+  task mode_frame_end(input integer frame);
+    integer   count;
+    reg [7:0] status;
+    begin
+      count = 0;
+      while (res_next < res_end && count < frame_limit(1)) begin
+        @(posedge core_clk);
+        count = count + 1;
+      end
+      #0.01;
+      if (res_next < res_end) begin
+        reg_read(ADDR_STATUS, status);
+        mode_problem($sformatf("frame %0d not finished, %0d of %0d result words after %0d more cycles, STATUS 0x%02h",
+                               frame, res_next - frame * frame_results, frame_results, count, status));
+      end
+    end
+  endtask
+
+  // BUSY falls some cycles after the last result word
+  task mode_status_after(input string what);
+    reg [7:0] status;
+    integer   count;
+    begin
+      count = 0;
+      reg_read(ADDR_STATUS, status);
+      while ((status & 8'h7f) != LOADED && count < 40) begin
+        reg_read(ADDR_STATUS, status);
+        count = count + 1;
+      end
+      if ((status & 8'h7f) != LOADED)
+        mode_problem($sformatf("STATUS 0x%02h %s, expected 0x01", status, what));
+    end
+  endtask
+
+  task test_eco3_mode_after_load;
+    integer   hold;
+    integer   delay;
+    integer   index;
+    integer   count;
+    integer   frame;
+    integer   first_word;
+    integer   row_results;
+    integer   sweep_points;
+    reg [7:0] status;
+    string    held;
+    begin
+      load_case("few_layers");
+      start_run;
+      ready_mode = READY_ALWAYS;
+      pix_gaps = 1'b0;
+      quiet_words = 1'b1;
+      mode_points = 0;
+      mode_failures = 0;
+      row_results = frame_results / rows;
+      if (frames < 2 || rows < 3)
+        stop("bench: the case must have two frames and three rows or more");
+
+      // after a load, every hold length up to edge MODE_EVERY_HOLD
+      for (delay = 0; delay <= MODE_LAST_DELAY; delay = delay + 1)
+        for (hold = 1; hold <= MODE_LONGEST_HOLD; hold = hold + 1)
+          if (delay <= MODE_EVERY_HOLD || hold == 1 || hold == 2 || hold == 5) begin
+            mode_point_start;
+            frame = mode_points % frames;
+            mode_load;
+
+            repeat (delay) @(posedge core_clk);
+            #0.01;
+            if (core_cycle != last_wld_cycle + delay)
+              stop($sformatf("bench: mbist_mode planned at edge %0d after the last word rises at edge %0d",
+                             delay, core_cycle - last_wld_cycle));
+            mode_pulse(hold);
+            repeat (300) @(posedge core_clk);
+            reg_read(ADDR_STATUS, status);
+            if (status != LOADED)
+              mode_problem($sformatf("STATUS 0x%02h before the frame, expected 0x01", status));
+
+            set_ctrl(RUN);
+            mode_frame_start(frame);
+            mode_frame_end(frame);
+            wait_quiet(50);
+            held = hold == 1 ? "1 cycle" : $sformatf("%0d cycles", hold);
+            mode_point_end($sformatf("from edge %0d for %s after a load's last word", delay, held));
+          end
+      sweep_points = mode_points;
+
+      // Early in a frame the first rows enter, and late in it the last
+      // layer works on row H - 2 after row H - 3 has left.
+      for (index = 0; index < 2; index = index + 1) begin
+        mode_point_start;
+        frame = index % frames;
+        mode_load;
+        set_ctrl(RUN);
+        first_word = pix_tail;
+        mode_frame_start(frame);
+        count = 0;
+        if (index == 0) begin
+          while (pix_head == first_word && count < frame_limit(1)) begin
+            @(posedge core_clk);
+            count = count + 1;
+          end
+          repeat (MODE_EARLY) @(posedge core_clk);
+        end
+        else begin
+          while (res_next < res_end - 2 * row_results && count < frame_limit(1)) begin
+            @(posedge core_clk);
+            count = count + 1;
+          end
+          repeat (MODE_LATE) @(posedge core_clk);
+        end
+        #0.01;
+        if (count >= frame_limit(1))
+          mode_problem($sformatf("frame %0d stalled before the pulse, %0d of %0d pixel words and %0d of %0d result words",
+                                 frame, pix_head - first_word, frame_pixels, res_next - frame * frame_results,
+                                 frame_results));
+        else if (res_next >= res_end)
+          stop($sformatf("bench: frame %0d ended before its mbist_mode pulse", frame));
+        mode_pulse(MODE_PULSE);
+        mode_frame_end(frame);
+        mode_status_after("after the frame");
+        if (index == 0)
+          mode_point_end($sformatf("for %0d cycles from %0d cycles after frame %0d took its first pixel word",
+                                   MODE_PULSE, MODE_EARLY, frame));
+        else
+          mode_point_end($sformatf("for %0d cycles from %0d cycles after row %0d of frame %0d left the result port",
+                                   MODE_PULSE, MODE_LATE, rows - 3, frame));
+      end
+
+      // between two frames
+      mode_point_start;
+      mode_load;
+      set_ctrl(RUN);
+      mode_frame_start(0);
+      mode_frame_end(0);
+      if (res_next == res_end) begin
+        repeat (2) @(posedge core_clk);
+        #0.01;
+        mode_pulse(MODE_PULSE);
+        mode_frame_start(1);
+        mode_frame_end(1);
+      end
+      mode_status_after("after the second frame");
+      mode_point_end($sformatf("for %0d cycles from 2 cycles after frame 0 gave its last result word, before frame 1",
+                               MODE_PULSE));
+      quiet_words = 1'b0;
+
+      $display("mbist_mode pulses: %0d points after a load (edges 0 to %0d from its last word, held 1 to %0d cycles up to edge %0d and 1, 2 or 5 cycles beyond), %0d around frames, %0d failed",
+               sweep_points, MODE_LAST_DELAY, MODE_LONGEST_HOLD, MODE_EVERY_HOLD, mode_points - sweep_points,
+               mode_failures);
+      if (mode_failures > 0)
+        fail($sformatf("%0d of %0d points failed", mode_failures, mode_points));
+    end
+  endtask
+
+  // output rows at the result port, and the pixel words taken in each
+  reg     row_watch;
+  integer row_size;
+  integer row_clock;
+  integer row_words;
+  integer row_pixel_words;
+  integer row_end [0:1023];
+  integer row_pixels [0:1023];
+
+  always @(posedge core_clk) begin
+    row_clock = row_clock + 1;
+    if (row_watch && pix_valid && pix_ready)
+      row_pixel_words = row_pixel_words + 1;
+    if (row_watch && res_valid && res_ready) begin
+      row_words = row_words + 1;
+      if (row_words % row_size == 0 && row_words / row_size <= 1024) begin
+        row_end[row_words / row_size - 1] = row_clock;
+        row_pixels[row_words / row_size - 1] = row_pixel_words;
+        row_pixel_words = 0;
+      end
+    end
+  end
+
+  // With one channel group an output row is one unit. From row 3 on the
+  // pixels are in ahead of the unit, so the time between the last result
+  // words of two rows is the unit's issue time. Only the units during which
+  // pixel words still enter go into the mean, because the last ones have
+  // the feature rows to themselves.
+  // Each unit during which a pixel row enters must take exactly 1,005
+  // cycles, the figure given for this layer. A pixel word that skips an
+  // issue before it has waited its turn costs a few cycles a unit, which
+  // the 95% limit alone would let through.
+  localparam EVEN_G_ENTRY_CYCLES = 1005;
+
+  task test_eco3_even_g_rate;
+    integer row;
+    integer row_steps;
+    integer limit;
+    integer cycles;
+    integer worst;
+    integer total;
+    integer counted;
+    real    mean;
+    string  listing;
+    string  counted_rows;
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
+      row_pixel_words = 0;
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
+      counted = 0;
+      listing = "";
+      counted_rows = "";
+      for (row = 3; row < rows; row = row + 1) begin
+        cycles = row_end[row] - row_end[row - 1];
+        listing = {listing, $sformatf(" %0d", cycles)};
+        if (cycles > worst)
+          worst = cycles;
+        if (cycles > limit)
+          fail($sformatf("output row %0d took %0d cycles for its %0d steps, more than %0d (a lane rate under 95%%)",
+                         row, cycles, row_steps, limit));
+        if (row_pixels[row] > 0) begin
+          counted_rows = {counted_rows, $sformatf(" %0d", row)};
+          counted = counted + 1;
+          total = total + cycles;
+          if (cycles != EVEN_G_ENTRY_CYCLES)
+            fail($sformatf("output row %0d took %0d cycles while %0d pixel words entered, not %0d",
+                           row, cycles, row_pixels[row], EVEN_G_ENTRY_CYCLES));
+        end
+      end
+      $display("cycles of output rows 3 to %0d, %0d steps each:%s", rows - 1, row_steps, listing);
+      if (counted == 0)
+        fail("no pixel word entered during an output row from row 3 on, so no lane rate is measured");
+      else begin
+        mean = 1.0 * total / counted;
+        $display("pixel words entered during output rows%s, which the mean and lane rate count", counted_rows);
+        $display("FIGURE even_g_unit_cycles_worst %0d", worst);
+        $display("FIGURE even_g_unit_cycles_mean %0.1f", mean);
+        $display("FIGURE even_g_lane_rate_pct %0.2f", 100.0 * row_steps / mean);
+      end
+    end
+  endtask
+
   // watchdog, extended by every test of a run
   real watchdog_ns;
 
@@ -2982,6 +3424,13 @@
       held_phase = -1.0;
       frame_cycles = 0;
       trial_cycles = 0;
+      row_watch = 1'b0;
+      row_size = 1;
+      row_clock = 0;
+      row_words = 0;
+      row_pixel_words = 0;
+      quiet_words = 1'b0;
+      first_mismatch = "";
     end
   endtask
 
@@ -3121,6 +3570,18 @@
         watchdog_ns = watchdog_ns + 50000.0;
         test_eco2_config;
       end
+      else if (test_name == "eco2_clear_decode") begin
+        watchdog_ns = watchdog_ns + 100000.0;
+        test_eco2_clear_decode;
+      end
+      else if (test_name == "eco3_mode_after_load") begin
+        watchdog_ns = watchdog_ns + 8000000.0;
+        test_eco3_mode_after_load;
+      end
+      else if (test_name == "eco3_even_g_rate") begin
+        watchdog_ns = watchdog_ns + 100000.0;
+        test_eco3_even_g_rate;
+      end
       else
         stop({"unknown test ", test_name});
     end
