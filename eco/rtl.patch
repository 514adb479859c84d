diff -ru a/rtl/npu_mbist.v b/rtl/npu_mbist.v
--- a/rtl/npu_mbist.v	2026-12-22 18:41:27.021140734 +0000
+++ b/rtl/npu_mbist.v	2026-12-22 18:54:36.103374358 +0000
@@ -12,6 +12,7 @@
     input              mbist_start,
     output             mbist_done,
     output             mbist_fail,
+    output             mbist_run,
 
     output             bist_sel,
     output             bist_en,
@@ -163,5 +164,6 @@
     assign bist_exp   = expect_q;
     assign mbist_done = done_q;
     assign mbist_fail = fail_q;
+    assign mbist_run  = start;
 
 endmodule
diff -ru a/rtl/npu_seq.v b/rtl/npu_seq.v
--- a/rtl/npu_seq.v	2026-12-22 18:41:27.021556775 +0000
+++ b/rtl/npu_seq.v	2026-12-22 18:54:36.101749269 +0000
@@ -91,6 +91,7 @@
 
   // status
   output                 engine_busy,
+  output                 frame_running,
   output                 ev_frame_done
 );
 
@@ -301,6 +302,7 @@
   end
 
   assign engine_busy = frame_active || frow_busy;
+  assign frame_running = frame_active;
   assign ev_frame_done = frame_end;
   assign pix_k3 = d0_vec[0];
   assign pix_pair = d0_vec[7];
diff -ru a/rtl/npu_wload.v b/rtl/npu_wload.v
--- a/rtl/npu_wload.v	2026-12-22 18:41:27.022166519 +0000
+++ b/rtl/npu_wload.v	2026-12-22 20:48:22.799627417 +0000
@@ -9,10 +9,13 @@
     output wld_ready,
 
     input engine_busy,
+    input image_clear,
+    input frame_running,
     input ecc_inj1,
     input ecc_inj2,
 
     output image_loaded,
+    output fetch_enable,
     output [12:0] image_words,
 
     output store_we,
@@ -98,11 +101,15 @@
             write_data <= 39'd0;
         end else begin
             write <= accept;
-            write_last <= accept & last_word;
+            write_last <= accept & last_word & ~image_clear;
+            if (image_clear) begin
+                loading <= 1'b0;
+            end else if (accept) begin
+                loading <= ~last_word;
+            end
             if (accept) begin
                 write_addr <= begin_load ? 12'd0 : next_addr;
                 write_data <= {parity, check, injected};
-                loading <= ~last_word;
             end
 
             if (begin_load) begin
@@ -114,7 +121,7 @@
                 next_addr <= next_addr + 12'd1;
             end
 
-            if (begin_load) begin
+            if (begin_load | image_clear) begin
                 loaded <= 1'b0;
             end else if (write & write_last) begin
                 loaded <= 1'b1;
@@ -124,7 +131,16 @@
 
     // The flag drops in the cycle the first word is taken, one cycle before
     // its write, so the fetch side issues no read that could meet the write.
+    // A BIST run clears the flag at the end of its first cycle, before its
+    // first SRAM access, through the register alone: the run signal comes
+    // from the BIST clock's registers, too late for the fetch arbiter.
     assign image_loaded = loaded & ~begin_load;
+
+    // The fetch side goes on reading under a frame that a BIST run has cut
+    // off, so that the frame drains on what the run left in the store. No
+    // load can start while a frame runs.
+    assign fetch_enable = (loaded | frame_running) & ~begin_load;
+
     assign image_words = words;
     assign wld_ready = ready & rst_n;
 
diff -ru a/rtl/raiatea_npu.v b/rtl/raiatea_npu.v
--- a/rtl/raiatea_npu.v	2026-12-22 18:41:27.022306091 +0000
+++ b/rtl/raiatea_npu.v	2026-12-22 18:54:36.105234437 +0000
@@ -173,6 +173,8 @@
   wire        rb_first;
   wire        rb_free;
   wire        engine_busy;
+  wire        frame_running;
+  wire        fetch_enable;
   wire        frame_done;
 
   // memory BIST bundle
@@ -184,6 +186,7 @@
   wire        bist_cmp;
   wire        bist_exp;
   wire [5+LANES:0] bist_err;
+  wire        mbist_run;
 
   // ---------------------------------------------------------------------------
   // Weight load, store and fetch
@@ -199,9 +202,12 @@
     .wld_valid    (wld_valid),
     .wld_ready    (wld_ready),
     .engine_busy  (load_hold),
+    .image_clear  (mbist_run),
+    .frame_running (frame_running),
     .ecc_inj1     (ctrl_ecc_inj1),
     .ecc_inj2     (ctrl_ecc_inj2),
     .image_loaded (image_loaded),
+    .fetch_enable (fetch_enable),
     .image_words  (image_words),
     .store_we     (store_we),
     .store_addr   (store_addr),
@@ -232,7 +238,7 @@
   ) u_wfetch (
     .clk          (core_clk),
     .rst_n        (core_reset_n),
-    .image_loaded (image_loaded),
+    .image_loaded (fetch_enable),
     .image_words  (image_words),
     .desc_req     (desc_req),
     .desc_addr    (desc_addr),
@@ -424,6 +430,7 @@
     .rb_first       (rb_first),
     .rb_free        (rb_free),
     .engine_busy    (engine_busy),
+    .frame_running  (frame_running),
     .ev_frame_done  (frame_done)
   );
 
@@ -572,6 +579,7 @@
     .mbist_start (mbist_start),
     .mbist_done  (mbist_done),
     .mbist_fail  (mbist_fail),
+    .mbist_run   (mbist_run),
     .bist_sel    (bist_sel),
     .bist_en     (bist_en),
     .bist_we     (bist_we),
