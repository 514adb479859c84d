--- a/tb/raiatea_npu_tb.sv	2026-12-22 19:03:47.167256139 +0000
+++ b/tb/raiatea_npu_tb.sv	2026-12-22 20:19:46.166308701 +0000
@@ -313,6 +313,9 @@
   integer release_cycle;
   integer first_pix_after_release;
   integer first_wld_after_release;
+  integer ignored_first;
+  integer last_wld_cycle;
+  integer bist_start_cycle;
 
   // RUN has read back set over the ring, and no write has cleared it since
   reg     run_on;
@@ -342,6 +345,10 @@
     if (run_on && wld_ready)
       fail(wld_valid ? "weight port took a word while RUN is set" : "wld_ready high while RUN is set");
 
+    // first edge of a BIST run
+    if (mbist_mode && mbist_start && bist_start_cycle < 0)
+      bist_start_cycle = core_cycle;
+
     // pixels
     if (pix_valid && pix_ready) begin
       if (pix_head >= pix_tail)
@@ -367,14 +374,18 @@
         fail("weight word taken with nothing offered");
       else
         wld_head = wld_head + 1;
+      last_wld_cycle = core_cycle;
       if (first_wld_after_release < 0)
         first_wld_after_release = core_cycle;
     end
 
     // results
     if (res_valid && res_ready) begin
-      if (res_ignore)
+      if (res_ignore) begin
         res_ignored = res_ignored + 1;
+        if (res_first)
+          ignored_first = ignored_first + 1;
+      end
       else if (res_next >= res_end)
         fail($sformatf("unexpected result word 0x%016h first %0d", res_data, res_first));
       else begin
@@ -1385,122 +1396,574 @@
     end
   endtask
 
-  // watchdog
+  // ECO 1: a BIST run clears STATUS.LOADED until the next complete load. The
+  // runs below enter and leave mbist mode without a core reset, and the
+  // host clears RUN and waits for BUSY to fall before a run, as before a load.
+  localparam BIST_CYCLES = 20483;
+
+  // mbist_mode rises, and mbist_start 'lead' cycles later
+  task bist_start(input integer lead);
+    begin
+      bist_start_cycle = -1;
+      @(negedge core_clk);
+      mbist_mode = 1'b1;
+      repeat (lead) @(negedge core_clk);
+      mbist_start = 1'b1;
+      @(posedge core_clk);
+      #0.01;
+    end
+  endtask
+
+  // mbist_done rises BIST_CYCLES after the first edge that samples
+  // mbist_start high, and the memories pass
+  task bist_wait_done;
+    begin
+      while (!mbist_done && core_cycle < bist_start_cycle + BIST_CYCLES + 100)
+        @(negedge core_clk);
+      if (!mbist_done)
+        stop($sformatf("mbist_done low %0d cycles into the BIST run", core_cycle - bist_start_cycle));
+      if (core_cycle - bist_start_cycle != BIST_CYCLES)
+        fail($sformatf("mbist_done rose %0d cycles after the run's first edge, expected %0d",
+                       core_cycle - bist_start_cycle, BIST_CYCLES));
+      if (mbist_fail)
+        fail("mbist_fail high after a BIST run of good memories");
+    end
+  endtask
+
+  // mbist_start falls, both outputs clear within two cycles, mbist_mode falls
+  task bist_leave;
+    begin
+      @(negedge core_clk);
+      mbist_start = 1'b0;
+      repeat (2) @(negedge core_clk);
+      if (mbist_done || mbist_fail)
+        fail("mbist_done or mbist_fail high two cycles after mbist_start fell");
+      repeat (2) @(negedge core_clk);
+      mbist_mode = 1'b0;
+      repeat (4) @(negedge core_clk);
+      reg_poll(ADDR_STATUS, MBIST_DONE | MBIST_FAIL, 8'h00, 40, "STATUS after mbist_start fell");
+    end
+  endtask
+
+  task bist_full_run;
+    begin
+      bist_start(4);
+      reg_poll(ADDR_STATUS, LOADED | MBIST_DONE, 8'h00, 40, "STATUS.LOADED during a BIST run");
+      bist_wait_done;
+      reg_poll(ADDR_STATUS, LOADED | MBIST_DONE | MBIST_FAIL, MBIST_DONE, 40, "STATUS at the end of a BIST run");
+      bist_leave;
+    end
+  endtask
+
+  // A frame offered with RUN set finds no image, so every word is taken and
+  // dropped and no result comes.
+  task offer_frame_unloaded(input integer frame, input integer frames_done, input string what);
+    integer index;
+    integer base;
+    begin
+      set_ctrl(RUN);
+      ready_mode = READY_ALWAYS;
+      base = (frame % frames) * frame_pixels;
+      for (index = 0; index < frame_pixels; index = index + 1)
+        push_pixel(pixels[base + index][63:0], index == 0, 1'b0, 1'b0);
+      wait_pixels_taken(20 * frame_pixels + 200);
+      wait_quiet(frame_limit(1));
+      check_counters(8'h00, frames_done, what);
+    end
+  endtask
+
+  task reload_and_run(input integer frame, input integer frames_done, input string what);
+    begin
+      load_image(0, 0);
+      set_ctrl(RUN);
+      run_frame(frame);
+      wait_quiet(100);
+      check_counters(LOADED, frames_done, what);
+    end
+  endtask
+
+  task ring_reset_pulse;
+    begin
+      @(negedge ring_clk);
+      #1.0;
+      ring_rst_n = 1'b0;
+      ring.cut;
+      repeat (3) @(posedge ring_clk);
+      #1.0;
+      ring_rst_n = 1'b1;
+    end
+  endtask
+
+  // load, BIST, a frame with RUN set, load again
+  task test_eco_bist_reload;
+    begin
+      load_case("smoke");
+      start_run;
+      load_image(0, 0);
+      set_ctrl(RUN);
+      run_frame(0);
+      wait_quiet(100);
+      check_counters(LOADED, 1, "before the BIST run");
+
+      set_ctrl(8'h00);
+      reg_poll(ADDR_STATUS, BUSY, 8'h00, 40, "STATUS.BUSY before the BIST run");
+      bist_full_run;
+      repeat (3) reg_expect(ADDR_STATUS, 8'h7f, 8'h00, "STATUS after the BIST run");
+
+      offer_frame_unloaded(1, 1, "after a frame offered behind the BIST run");
+      reload_and_run(1, 2, "after loading again behind the BIST run");
+    end
+  endtask
+
+  // a load cut half way by a BIST run, then the rest of its words
+  task test_eco_bist_partial_load;
+    integer index;
+    integer half;
+    begin
+      load_case("smoke");
+      start_run;
+      half = image_words / 2;
+      for (index = 0; index < half; index = index + 1)
+        push_weight(image[index][31:0], index == 0);
+      wait_weights_taken(4 * half + 200);
+
+      bist_full_run;
+
+      // no wld_first, so every word is dropped
+      queue_image(half, 1'b0);
+      wait_weights_taken(4 * image_words + 200);
+      wait_quiet(100);
+      repeat (3) reg_expect(ADDR_STATUS, 8'h7f, 8'h00, "STATUS after the rest of a load cut by a BIST run");
+
+      offer_frame_unloaded(0, 0, "after a frame offered behind the cut load");
+      reload_and_run(0, 1, "after a full load behind the cut load");
+    end
+  endtask
+
+  // core resets during BIST runs
+  task test_eco_bist_core_reset;
+    begin
+      load_case("smoke");
+      start_run;
+      load_image(0, 0);
+      set_ctrl(RUN);
+      run_frame(0);
+      wait_quiet(100);
+      set_ctrl(8'h00);
+      reg_poll(ADDR_STATUS, BUSY, 8'h00, 40, "STATUS.BUSY before the BIST run");
+
+      // Half way through a run the host resets the core, lowers mbist_start
+      // and leaves mbist mode behind the reset.
+      bist_start(4);
+      reg_poll(ADDR_STATUS, LOADED, 8'h00, 40, "STATUS.LOADED during a BIST run");
+      while (core_cycle < bist_start_cycle + BIST_CYCLES / 2)
+        @(posedge core_clk);
+      core_reset_assert;
+      @(posedge core_clk);
+      #0.01;
+      if (mbist_done || mbist_fail)
+        fail("mbist_done or mbist_fail high at the first edge of a core reset");
+      mbist_start = 1'b0;
+      repeat (3) @(posedge core_clk);
+      mbist_mode = 1'b0;
+      core_reset_release;
+      reg_poll(ADDR_STATUS, 8'h7f, 8'h00, 40, "STATUS after a core reset during a BIST run");
+      reg_poll(ADDR_CTRL, 8'h0f, 8'h00, 40, "CTRL after a core reset during a BIST run");
+      reg_poll(ADDR_FRAMES, 8'hff, 8'h00, 40, "FRAMES after a core reset during a BIST run");
+      reload_and_run(1, 1, "after a core reset during a BIST run");
+
+      // A reset early in a run that stays in mbist mode leaves the
+      // controller at its start, so the next run takes its full length.
+      set_ctrl(8'h00);
+      bist_start(4);
+      reg_poll(ADDR_STATUS, LOADED, 8'h00, 40, "STATUS.LOADED during the second BIST run");
+      core_reset_assert;
+      mbist_start = 1'b0;
+      repeat (3) @(posedge core_clk);
+      core_reset_release;
+      repeat (4) @(posedge core_clk);
+      if (mbist_done || mbist_fail)
+        fail("mbist_done or mbist_fail high after a core reset in mbist mode");
+      bist_start(0);
+      bist_wait_done;
+      reg_poll(ADDR_STATUS, 8'h7f, MBIST_DONE, 40, "STATUS after a BIST run behind a core reset");
+      bist_leave;
+      reload_and_run(0, 1, "after a BIST run behind a core reset");
+    end
+  endtask
+
+  // ring resets during a BIST run, each followed by a STATUS read in the
+  // first packet after the quiet period
+  task test_eco_bist_ring_reset;
+    begin
+      load_case("smoke");
+      start_run;
+      load_image(0, 0);
+      check_counters(LOADED, 0, "before the BIST run");
+
+      // at the run's first edge, before the copy can show LOADED falling
+      bist_start(4);
+      ring_reset_pulse;
+      repeat (3) @(posedge ring_clk);
+      reg_expect(ADDR_STATUS, LOADED, 8'h00, "STATUS.LOADED in the first packet after a ring reset at the start of a BIST run");
+      repeat (3) reg_expect(ADDR_STATUS, LOADED | MBIST_DONE | WDROP, 8'h00, "STATUS after a ring reset at the start of a BIST run");
+      check_identity;
+
+      // while the run holds mbist_done
+      bist_wait_done;
+      reg_poll(ADDR_STATUS, LOADED | MBIST_DONE | MBIST_FAIL, MBIST_DONE, 40, "STATUS at the end of the BIST run");
+      ring_reset_pulse;
+      repeat (3) @(posedge ring_clk);
+      reg_expect(ADDR_STATUS, LOADED, 8'h00, "STATUS.LOADED in the first packet after a ring reset while mbist_done holds");
+      reg_poll(ADDR_STATUS, 8'h7f, MBIST_DONE, 40, "STATUS after a ring reset while mbist_done holds");
+      bist_leave;
+      repeat (3) reg_expect(ADDR_STATUS, 8'h7f, 8'h00, "STATUS after the BIST run");
+      reload_and_run(0, 1, "after ring resets during a BIST run");
+    end
+  endtask
+
+  // A BIST run started while a frame is in progress, outside the host
+  // contract. The frame drains on what the run leaves in the memories and
+  // its results are not checked, but it must end and count as a frame, and
+  // the image is then gone. Its limit is the bench's frame budget with every
+  // filter at 255 nonzeros, the most that a filter entry can give.
+  task test_eco_bist_busy;
+    integer   release_cycle_at;
+    integer   busy_limit;
+    reg [7:0] value;
+    begin
+      load_case("smoke");
+      start_run;
+      load_image(0, 0);
+      set_ctrl(RUN);
+      run_frame(0);
+      wait_quiet(100);
+
+      // res_ready held low keeps frame 1 in progress
+      ready_mode = READY_NEVER;
+      res_ignore = 1'b1;
+      res_ignored = 0;
+      ignored_first = 0;
+      queue_frame(1, -1);
+      repeat (200) @(posedge core_clk);
+      reg_poll(ADDR_STATUS, LOADED | BUSY, LOADED | BUSY, 40, "STATUS with a frame in progress");
+      bist_start(4);
+      reg_poll(ADDR_STATUS, LOADED | BUSY | MBIST_DONE, BUSY, 40, "STATUS after a BIST run started under a frame");
+
+      // Results flow again in the run's third element (r1 w0), so the
+      // decoders read all-ones words.
+      while (core_cycle < bist_start_cycle + 7000)
+        @(posedge core_clk);
+      ready_mode = READY_ALWAYS;
+      release_cycle_at = core_cycle;
+      busy_limit = 4 * 255 * (frame_results / lanes) + 40 * frame_results + 20 * frame_pixels + 4000;
+      reg_read(ADDR_STATUS, value);
+      while (value[1] && core_cycle < release_cycle_at + busy_limit)
+        reg_read(ADDR_STATUS, value);
+      if (value[1])
+        stop($sformatf("STATUS.BUSY still 1 %0d cycles after res_ready rose in a BIST run started under a frame",
+                       core_cycle - release_cycle_at));
+      $display("BUSY read 0 %0d cycles after res_ready rose (limit %0d), %0d cycles into the BIST run",
+               core_cycle - release_cycle_at, busy_limit, core_cycle - bist_start_cycle);
+      if (mbist_done)
+        fail("the frame did not end inside the BIST run");
+      if (pix_head != pix_tail)
+        fail($sformatf("%0d pixel words of the frame not taken when BUSY fell", pix_tail - pix_head));
+      wait_quiet(100);
+      if (res_ignored != frame_results || ignored_first != 1)
+        fail($sformatf("the frame under the BIST run gave %0d result words, %0d with res_first; expected %0d, one",
+                       res_ignored, ignored_first, frame_results));
+      res_ignore = 1'b0;
+      reg_poll(ADDR_FRAMES, 8'hff, 8'd2, 40, "FRAMES after the frame under the BIST run");
+
+      bist_wait_done;
+      reg_poll(ADDR_STATUS, LOADED | BUSY | MBIST_DONE | MBIST_FAIL, MBIST_DONE, 40, "STATUS at the end of the BIST run");
+      bist_leave;
+      repeat (3) reg_expect(ADDR_STATUS, LOADED | BUSY, 8'h00, "STATUS after the BIST run");
+
+      // RUN is still set, so the host clears it before the load
+      load_image(0, 0);
+      set_ctrl(RUN | CNT_CLR);
+      check_counters(LOADED, 0, "with CNT_CLR after the BIST run");
+      set_ctrl(RUN);
+      run_frame(0);
+      wait_quiet(100);
+      check_counters(LOADED, 1, "after loading again behind the BIST run");
+      reg_expect(ADDR_ECC_CNT, 8'hff, 8'h00, "ECC_CNT after loading again behind the BIST run");
+    end
+  endtask
+
+  // A load's last word taken 'offset' edges after the first edge of a short
+  // BIST run, from -4 to 2, in runs of one cycle and of 60. The clear wins
+  // at the same edge and near it.
+  task test_eco_bist_last_word;
+    integer   offset;
+    integer   length;
+    integer   index;
+    integer   frames_done;
+    reg [7:0] ctrl;
+    begin
+      load_case("smoke");
+      start_run;
+      frames_done = 0;
+      for (length = 1; length <= 60; length = length + 59)
+        for (offset = -4; offset <= 2; offset = offset + 1) begin
+          halt_engine(ctrl);
+          for (index = 0; index < image_words - 1; index = index + 1)
+            push_weight(image[index][31:0], index == 0);
+          wait_weights_taken(4 * image_words + 200);
+
+          @(posedge core_clk);
+          #0.01;
+          bist_start_cycle = -1;
+          mbist_mode = 1'b1;
+          fork
+            begin
+              repeat (4 + (offset > 0 ? offset : 0)) @(posedge core_clk);
+              #0.01;
+              push_weight(image[image_words - 1][31:0], 1'b0);
+            end
+            begin
+              repeat (4 - (offset < 0 ? offset : 0)) @(posedge core_clk);
+              @(negedge core_clk);
+              mbist_start = 1'b1;
+              repeat (length) @(negedge core_clk);
+              mbist_start = 1'b0;
+            end
+          join
+          wait_weights_taken(20);
+          @(posedge core_clk);
+          #0.01;
+          if (last_wld_cycle - bist_start_cycle != offset)
+            stop($sformatf("bench: last word at edge %0d, run from edge %0d", last_wld_cycle, bist_start_cycle));
+
+          repeat (20) @(posedge core_clk);
+          bist_leave;
+          repeat (3) reg_expect(ADDR_STATUS, 8'h7f, 8'h00,
+                                $sformatf("STATUS after a load's last word %0d edges from the first of a %0d-cycle BIST run",
+                                          offset, length));
+          frames_done = frames_done + 1;
+          reload_and_run(offset + 4, frames_done, "after loading again behind a short BIST run");
+        end
+    end
+  endtask
+
+  // mbist mode without a run keeps the image
+  task test_eco_mbist_mode_only;
+    begin
+      load_case("smoke");
+      start_run;
+      load_image(0, 0);
+      set_ctrl(RUN);
+      run_frame(0);
+      wait_quiet(100);
+      set_ctrl(8'h00);
+      reg_poll(ADDR_STATUS, BUSY, 8'h00, 40, "STATUS.BUSY before mbist mode");
+
+      @(negedge core_clk);
+      mbist_mode = 1'b1;
+      repeat (3) reg_expect(ADDR_STATUS, 8'h7f, LOADED, "STATUS in mbist mode without a run");
+      if (mbist_done || mbist_fail)
+        fail("mbist_done or mbist_fail high in mbist mode without a run");
+      @(negedge core_clk);
+      mbist_mode = 1'b0;
+      repeat (3) reg_expect(ADDR_STATUS, 8'h7f, LOADED, "STATUS after mbist mode without a run");
+
+      set_ctrl(RUN);
+      run_frame(1);
+      wait_quiet(100);
+      check_counters(LOADED, 2, "after mbist mode without a run");
+    end
+  endtask
+
+  // watchdog, extended by every test of a run
   real watchdog_ns;
 
   initial begin
+    real started;
     #1.0;
     wait (watchdog_ns > 0.0);
-    #(watchdog_ns);
+    started = $realtime;
+    while ($realtime - started < watchdog_ns)
+      #(watchdog_ns - ($realtime - started));
     stop($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
   end
 
+  // bench state and idle ports at the start of a test
+  task clear_bench;
+    begin
+      noise = 32'h2545f491;
+      pix_data = 64'h0;
+      pix_first = 1'b0;
+      pix_valid = 1'b0;
+      wld_data = 32'h0;
+      wld_first = 1'b0;
+      wld_valid = 1'b0;
+      res_ready = 1'b0;
+      test_mode = 1'b0;
+      scan_enable = 1'b0;
+      scan_in = 8'h00;
+      mbist_mode = 1'b0;
+      mbist_start = 1'b0;
+      pix_head = 0;
+      pix_tail = 0;
+      wld_head = 0;
+      wld_tail = 0;
+      pix_gaps = 1'b0;
+      ready_mode = READY_ALWAYS;
+      ready_hold = 0;
+      res_next = 0;
+      res_end = 0;
+      res_ignored = 0;
+      res_ignore = 1'b0;
+      ignored_first = 0;
+      in_frame = 1'b0;
+      frame_start_cycle = 0;
+      measure_first = -1;
+      measure_last = -1;
+      release_cycle = 0;
+      first_pix_after_release = 0;
+      first_wld_after_release = 0;
+      last_wld_cycle = -1;
+      bist_start_cycle = -1;
+      run_on = 1'b0;
+      crossings = 0;
+    end
+  endtask
+
+  // A later test of the same run starts with both resets asserted.
+  task restart_bench;
+    begin
+      core_reset_assert;
+      ring_rst_n = 1'b0;
+      ring.cut;
+      repeat (4) @(posedge ring_clk);
+      clear_bench;
+    end
+  endtask
+
+  task run_test(input string name);
+    begin
+      test_name = name;
+      $display("test %s", test_name);
+
+      if (test_name == "smoke") begin
+        watchdog_ns = watchdog_ns + 100000.0;
+        test_smoke;
+      end
+      else if (test_name == "power_virus") begin
+        watchdog_ns = watchdog_ns + 200000.0;
+        test_workload("power_virus", "lane_rate_pct");
+      end
+      else if (test_name == "sparse_fill") begin
+        watchdog_ns = watchdog_ns + 200000.0;
+        test_workload("sparse_fill", "sparse_lane_rate_pct");
+      end
+      else if (test_name == "narrow") begin
+        watchdog_ns = watchdog_ns + 400000.0;
+        test_case("narrow", READY_LONG, 1'b1);
+      end
+      else if (test_name == "order") begin
+        watchdog_ns = watchdog_ns + 100000.0;
+        test_order;
+      end
+      else if (test_name == "saturate") begin
+        watchdog_ns = watchdog_ns + 100000.0;
+        test_case("saturate", READY_RANDOM, 1'b1);
+      end
+      else if (test_name == "long_codes") begin
+        watchdog_ns = watchdog_ns + 100000.0;
+        test_case("long_codes", READY_RANDOM, 1'b1);
+      end
+      else if (test_name == "ecc") begin
+        watchdog_ns = watchdog_ns + 200000.0;
+        test_ecc;
+      end
+      else if (test_name == "mbist") begin
+        watchdog_ns = watchdog_ns + 600000.0;
+        test_mbist;
+      end
+      else if (test_name == "reset_core") begin
+        watchdog_ns = watchdog_ns + 200000.0;
+        test_reset_core;
+      end
+      else if (test_name == "reset_ring") begin
+        watchdog_ns = watchdog_ns + 200000.0;
+        test_reset_ring;
+      end
+      else if (test_name == "reset_short") begin
+        watchdog_ns = watchdog_ns + 300000.0;
+        test_reset_short;
+      end
+      else if (test_name == "eco_bist_reload") begin
+        watchdog_ns = watchdog_ns + 200000.0;
+        test_eco_bist_reload;
+      end
+      else if (test_name == "eco_bist_partial_load") begin
+        watchdog_ns = watchdog_ns + 200000.0;
+        test_eco_bist_partial_load;
+      end
+      else if (test_name == "eco_bist_core_reset") begin
+        watchdog_ns = watchdog_ns + 200000.0;
+        test_eco_bist_core_reset;
+      end
+      else if (test_name == "eco_bist_ring_reset") begin
+        watchdog_ns = watchdog_ns + 200000.0;
+        test_eco_bist_ring_reset;
+      end
+      else if (test_name == "eco_bist_busy") begin
+        watchdog_ns = watchdog_ns + 200000.0;
+        test_eco_bist_busy;
+      end
+      else if (test_name == "eco_bist_last_word") begin
+        watchdog_ns = watchdog_ns + 200000.0;
+        test_eco_bist_last_word;
+      end
+      else if (test_name == "eco_mbist_mode_only") begin
+        watchdog_ns = watchdog_ns + 100000.0;
+        test_eco_mbist_mode_only;
+      end
+      else
+        stop({"unknown test ", test_name});
+    end
+  endtask
+
+  // +test= takes one name, or several joined by commas that run in turn
+  string  test_list;
+  integer list_start;
+  integer list_index;
+
   initial begin
     $timeformat(-9, 3, " ns", 0);
     errors = 0;
     reported = 0;
     watchdog_ns = 0.0;
-    noise = 32'h2545f491;
     core_rst_n = 1'b1;
     ring_rst_n = 1'b1;
-    pix_data = 64'h0;
-    pix_first = 1'b0;
-    pix_valid = 1'b0;
-    wld_data = 32'h0;
-    wld_first = 1'b0;
-    wld_valid = 1'b0;
-    res_ready = 1'b0;
-    test_mode = 1'b0;
-    scan_enable = 1'b0;
-    scan_in = 8'h00;
-    mbist_mode = 1'b0;
-    mbist_start = 1'b0;
-    pix_head = 0;
-    pix_tail = 0;
-    wld_head = 0;
-    wld_tail = 0;
-    pix_gaps = 1'b0;
-    ready_mode = READY_ALWAYS;
-    ready_hold = 0;
+    clear_bench;
     core_cycle = 0;
-    res_next = 0;
-    res_end = 0;
-    res_ignored = 0;
-    res_ignore = 1'b0;
     mismatches = 0;
-    in_frame = 1'b0;
-    frame_start_cycle = 0;
-    measure_first = -1;
-    measure_last = -1;
     core_reset_seen = 1'b0;
-    release_cycle = 0;
-    first_pix_after_release = 0;
-    first_wld_after_release = 0;
-    run_on = 1'b0;
-    crossings = 0;
 
     // Both resets fall at the start, so the asynchronous clears act.
     #0.1;
     core_rst_n = 1'b0;
     ring_rst_n = 1'b0;
 
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "smoke";
-    $display("test %s", test_name);
-
-    if (test_name == "smoke") begin
-      watchdog_ns = 100000.0;
-      test_smoke;
-    end
-    else if (test_name == "power_virus") begin
-      watchdog_ns = 200000.0;
-      test_workload("power_virus", "lane_rate_pct");
-    end
-    else if (test_name == "sparse_fill") begin
-      watchdog_ns = 200000.0;
-      test_workload("sparse_fill", "sparse_lane_rate_pct");
-    end
-    else if (test_name == "narrow") begin
-      watchdog_ns = 400000.0;
-      test_case("narrow", READY_LONG, 1'b1);
-    end
-    else if (test_name == "order") begin
-      watchdog_ns = 100000.0;
-      test_order;
-    end
-    else if (test_name == "saturate") begin
-      watchdog_ns = 100000.0;
-      test_case("saturate", READY_RANDOM, 1'b1);
-    end
-    else if (test_name == "long_codes") begin
-      watchdog_ns = 100000.0;
-      test_case("long_codes", READY_RANDOM, 1'b1);
-    end
-    else if (test_name == "ecc") begin
-      watchdog_ns = 200000.0;
-      test_ecc;
-    end
-    else if (test_name == "mbist") begin
-      watchdog_ns = 600000.0;
-      test_mbist;
-    end
-    else if (test_name == "reset_core") begin
-      watchdog_ns = 200000.0;
-      test_reset_core;
-    end
-    else if (test_name == "reset_ring") begin
-      watchdog_ns = 200000.0;
-      test_reset_ring;
-    end
-    else if (test_name == "reset_short") begin
-      watchdog_ns = 300000.0;
-      test_reset_short;
-    end
-    else
-      stop({"unknown test ", test_name});
+    if (!$value$plusargs("test=%s", test_list))
+      test_list = "smoke";
+    list_start = 0;
+    for (list_index = 0; list_index <= test_list.len(); list_index = list_index + 1)
+      if (list_index == test_list.len() || test_list.getc(list_index) == ",") begin
+        if (list_start > 0)
+          restart_bench;
+        run_test(test_list.substr(list_start, list_index - 1));
+        list_start = list_index + 1;
+      end
 
     if (mismatches > 0)
       $display("%0d result words differed", mismatches);
+    test_name = test_list;
     finish_run;
   end
 
