diff -ru a/rtl/npu_frow.v b/rtl/npu_frow.v
--- a/rtl/npu_frow.v
+++ b/rtl/npu_frow.v
@@ -1,11 +1,12 @@
 // Feature rows: the four row banks with the pixel writer, the read and align
 // stage, the broadcast repeaters and the write buffer.
-// Pixels are numbered at the port by row, channel and word, so each word's bank
-// and address follow from a running index into its row slot. Words to be written
-// wait in the pixel queue or the write buffer until their bank is not read, and
-// pixels go first. Reads take the word of the step and, for a side kernel
-// column, its neighbour from the other bank of the pair, then shift in the one
-// pixel that crosses the word edge.
+// Pixels are numbered at the port by row, channel and word. A frame's words
+// alternate between the two banks of the pair, so each bank has a pixel queue
+// of its own and each queue's addresses simply count up through the row
+// slots. Words to be written wait in their queue or the write buffer until
+// their bank is not read, and pixels go first. Reads take the word of the
+// step and, for a side kernel column, its neighbour from the other bank of the
+// pair, then shift in the one pixel that crosses the word edge.
 module npu_frow #(
   parameter LANES = 4,
   parameter WB_DEPTH = 2,
@@ -37,6 +38,7 @@
   output reg                frame_err,
   output reg                pix_row_done,
   output reg                skip,
+  input                     row_wait,
   output                    busy,
 
   // read request, registered here as the address stage
@@ -86,9 +88,7 @@
   reg  [1:0] state;
   reg  [6:0] word;
   reg  [9:0] row;
-  reg  [1:0] slot;
-  reg  [8:0] slot_base;
-  reg  [8:0] index;
+  reg        word_odd;
   reg        ready_q;
 
   wire       take = pix_valid && ready_q;
@@ -97,41 +97,34 @@
 
   // position after this word
   wire       word_end = ({1'b0, word} == pix_row_words - 8'd1);
-  wire       slot_end = (slot == (pix_k3 ? 2'd3 : 2'd1));
   wire [6:0] word_next = word_end ? 7'd0 : word + 7'd1;
   wire [9:0] row_next = row + {9'd0, word_end};
-  wire [1:0] slot_next = (word_end && slot_end) ? 2'd0 : slot + {1'b0, word_end};
-  wire [8:0] slot_base_step = slot_end ? 9'd0 : slot_base + {1'b0, pix_row_words};
-  wire [8:0] slot_base_next = word_end ? slot_base_step : slot_base;
-  wire [8:0] index_next = word_end ? slot_base_step : index + 9'd1;
   wire [1:0] state_next = (word_end && row == rows_m1) ? TAIL : PIXELS;
 
-  // room for one more word in the queue
-  reg  [PIX_BITS:0] pix_count;
-  reg               in_valid;
-  wire              pix_pop;
-  wire [PIX_BITS:0] pix_count_next = pix_count + {{PIX_BITS{1'b0}}, in_valid} - {{PIX_BITS{1'b0}}, pix_pop};
-  wire              room_stay = (pix_count_next <= PIX_DEPTH - 1);
-  wire              room_take = (pix_count_next <= PIX_DEPTH - 2);
+  // Room for one more word in the queue of its bank. A word taken now goes
+  // to the other queue, so the next word needs room in its own queue only.
+  reg        in_valid;
+  wire [1:0] pix_pop;
+  wire [1:0] room;
+  wire       room_stay = word_odd ? room[1] : room[0];
+  wire       room_take = word_odd ? room[0] : room[1];
 
   // Between an image's last word and the end of the descriptor reads the
   // port waits rather than drop a frame's first word.
   wire ready_stay = (state == IDLE && !reading) ||
                     (state == PIXELS && run && (word != 7'd0 || {1'b0, row} < pix_allow));
   wire ready_advance = (state_next == PIXELS) && run && (word_next != 7'd0 || {1'b0, row_next} < pix_allow);
-  wire ready_next = frame_end ? room_stay && !reading :
+  wire ready_next = frame_end ? room[0] && !reading :
                     !take     ? room_stay && ready_stay :
                     accept_ok ? room_take && ready_advance :
-                                room_take && !reading;
+                                room_stay && !reading;
 
   always @(posedge clk) begin
     if (!rst_n) begin
       state <= IDLE;
       word <= 7'd0;
       row <= 10'd0;
-      slot <= 2'd0;
-      slot_base <= 9'd0;
-      index <= 9'd0;
+      word_odd <= 1'b0;
       ready_q <= 1'b0;
       frame_start <= 1'b0;
       frame_err <= 1'b0;
@@ -144,17 +137,13 @@
         state <= IDLE;
         word <= 7'd0;
         row <= 10'd0;
-        slot <= 2'd0;
-        slot_base <= 9'd0;
-        index <= 9'd0;
+        word_odd <= 1'b0;
       end
       else if (accept) begin
         state <= state_next;
         word <= word_next;
         row <= row_next;
-        slot <= slot_next;
-        slot_base <= slot_base_next;
-        index <= index_next;
+        word_odd <= !word_odd;
       end
     end
   end
@@ -163,90 +152,130 @@
   assign busy = (state != IDLE);
 
   // Input register. It loads in every cycle, so pix_valid only reaches the
-  // handshake flops; in_valid marks a word that was taken.
+  // handshake flops; in_valid marks a word that was taken. The row tag is the
+  // pixel row modulo 4. The Slot rule keeps at most three rows in flight, so
+  // the tag of the oldest one is never reused.
   reg [63:0] in_data;
-  reg  [8:0] in_index;
-  reg        in_row_last;
+  reg        in_odd;
+  reg  [1:0] in_row_tag;
 
   always @(posedge clk) begin
     if (!rst_n) begin
       in_valid <= 1'b0;
       in_data <= 64'd0;
-      in_index <= 9'd0;
-      in_row_last <= 1'b0;
+      in_odd <= 1'b0;
+      in_row_tag <= 2'd0;
     end
     else begin
       in_valid <= accept;
       in_data <= pix_data;
-      in_index <= index;
-      in_row_last <= word_end;
+      in_odd <= word_odd;
+      in_row_tag <= row[1:0];
     end
   end
 
   // ---------------------------------------------------------------------------
-  // Pixel queue
+  // Pixel queues
   //
-  // Entry 0 is always the head, so the bank write path starts at a register.
-
-  wire [7:0] in_addr = pix_base + in_index[8:1];
-  wire [PIX_BITS:0] pix_slot = pix_count - {{PIX_BITS{1'b0}}, pix_pop};
-
-  reg [2:0] pix_wait;
-
-  // one empty entry above the top, shifted in on a pop
-  wire [64*PIX_DEPTH+63:0] pix_entry_data;
-  wire  [8*PIX_DEPTH+7:0] pix_entry_addr;
-  wire      [PIX_DEPTH:0] pix_entry_odd;
-  wire      [PIX_DEPTH:0] pix_entry_last;
-
-  assign pix_entry_data[64*PIX_DEPTH +: 64] = 64'd0;
-  assign pix_entry_addr[8*PIX_DEPTH +: 8] = 8'd0;
-  assign pix_entry_odd[PIX_DEPTH] = 1'b0;
-  assign pix_entry_last[PIX_DEPTH] = 1'b0;
+  // Queue 0 takes the even word indices and queue 1 the odd ones. Entry 0 is
+  // always the head, so the bank write path starts at a register. The index
+  // rises by one a word through K + 1 row slots of an even word count, so the
+  // words of each queue have the addresses pix_base, pix_base + 1 and so on,
+  // wrapping after (K + 1) * pix_row_words / 2 words, and the head's address
+  // is a counter.
+
+  wire [8:0] slot_words = pix_k3 ? {pix_row_words, 1'b0} : {1'b0, pix_row_words};
+  wire [7:0] last_addr = pix_base + slot_words[7:0] - 8'd1;
+
+  // row tag of the oldest pixel row not yet complete
+  reg  [1:0] done_tag;
+
+  wire     [1:0] pix_head;
+  wire [2*64-1:0] pix_head_data;
+  wire  [2*8-1:0] pix_head_addr;
+  wire     [1:0] pix_keeps_row;
+  wire     [1:0] pix_overdue;
 
+  genvar queue;
   genvar entry;
   generate
-    for (entry = 0; entry < PIX_DEPTH; entry = entry + 1) begin : g_pix
-      reg [63:0] data;
-      reg  [7:0] addr;
-      reg        odd;
-      reg        last;
+    for (queue = 0; queue < 2; queue = queue + 1) begin : g_pix
+      reg [PIX_BITS:0] count;
+      reg        [7:0] head_addr;
+      reg        [7:0] wait_cycles;
+      reg              skipped;
+
+      wire              pop = pix_pop[queue];
+      wire              fill_queue = in_valid && in_odd == queue;
+      wire [PIX_BITS:0] slot = count - {{PIX_BITS{1'b0}}, pop};
+      wire [PIX_BITS:0] count_next = slot + {{PIX_BITS{1'b0}}, fill_queue};
+      wire              head = count != {(PIX_BITS+1){1'b0}};
+
+      // one empty entry above the top, shifted in on a pop
+      wire [64*PIX_DEPTH+63:0] entry_data;
+      wire  [2*PIX_DEPTH+1:0] entry_tag;
+
+      assign entry_data[64*PIX_DEPTH +: 64] = 64'd0;
+      assign entry_tag[2*PIX_DEPTH +: 2] = 2'd0;
+
+      for (entry = 0; entry < PIX_DEPTH; entry = entry + 1) begin : g_entry
+        reg [63:0] data;
+        reg  [1:0] row_tag;
+
+        wire fill = fill_queue && slot == entry;
+
+        always @(posedge clk) begin
+          if (!rst_n) begin
+            data <= 64'd0;
+            row_tag <= 2'd0;
+          end
+          else if (fill) begin
+            data <= in_data;
+            row_tag <= in_row_tag;
+          end
+          else if (pop) begin
+            data <= entry_data[64*entry+64 +: 64];
+            row_tag <= entry_tag[2*entry+2 +: 2];
+          end
+        end
 
-      wire fill = in_valid && pix_slot == entry;
+        assign entry_data[64*entry +: 64] = data;
+        assign entry_tag[2*entry +: 2] = row_tag;
+      end
 
       always @(posedge clk) begin
         if (!rst_n) begin
-          data <= 64'd0;
-          addr <= 8'd0;
-          odd <= 1'b0;
-          last <= 1'b0;
+          count <= {(PIX_BITS+1){1'b0}};
+          head_addr <= 8'd0;
+          wait_cycles <= 8'd0;
+          skipped <= 1'b0;
         end
-        else if (fill) begin
-          data <= in_data;
-          addr <= in_addr;
-          odd <= in_index[0];
-          last <= in_row_last;
-        end
-        else if (pix_pop) begin
-          data <= pix_entry_data[64*entry+64 +: 64];
-          addr <= pix_entry_addr[8*entry+8 +: 8];
-          odd <= pix_entry_odd[entry+1];
-          last <= pix_entry_last[entry+1];
+        else begin
+          count <= count_next;
+          if (state == IDLE)
+            head_addr <= pix_base;
+          else if (pop)
+            head_addr <= (head_addr == last_addr) ? pix_base : head_addr + 8'd1;
+          wait_cycles <= (!head || pop) ? 8'd0 :
+                         (wait_cycles == 8'd255) ? wait_cycles :
+                                                   wait_cycles + 8'd1;
+          skipped <= (!head || pop) ? 1'b0 : skipped || pix_overdue[queue];
         end
       end
 
-      assign pix_entry_data[64*entry +: 64] = data;
-      assign pix_entry_addr[8*entry +: 8] = addr;
-      assign pix_entry_odd[entry] = odd;
-      assign pix_entry_last[entry] = last;
+      // the head after this cycle's write
+      wire [1:0] next_tag = pop ? entry_tag[3:2] : entry_tag[1:0];
+
+      assign room[queue] = count_next <= PIX_DEPTH - 1;
+      assign pix_head[queue] = head;
+      assign pix_head_data[64*queue +: 64] = entry_data[63:0];
+      assign pix_head_addr[8*queue +: 8] = head_addr;
+      assign pix_keeps_row[queue] = slot != {(PIX_BITS+1){1'b0}} && next_tag == done_tag;
+      assign pix_overdue[queue] = head && !pop && !skipped &&
+                                  (wait_cycles == 8'd255 || (row_wait && wait_cycles >= 8'd7));
     end
   endgenerate
 
-  wire        pix_head = (pix_count != {(PIX_BITS+1){1'b0}});
-  wire [63:0] pix_head_data = pix_entry_data[63:0];
-  wire  [7:0] pix_head_addr = pix_entry_addr[7:0];
-  wire  [1:0] pix_head_bank = {pix_pair, pix_entry_odd[0]};
-
   // ---------------------------------------------------------------------------
   // Address stage and bank schedule
 
@@ -291,25 +320,33 @@
   assign bank_read[2] = r0_even_en && r0_pair;
   assign bank_read[3] = r0_odd_en && r0_pair;
 
-  // pixel write goes first
-  wire pix_write = pix_head && !bank_read[pix_head_bank];
-  assign pix_pop = pix_write;
+  // pixel writes go first
+  assign pix_pop[0] = pix_head[0] && !bank_read[{pix_pair, 1'b0}];
+  assign pix_pop[1] = pix_head[1] && !bank_read[{pix_pair, 1'b1}];
+
+  // The oldest open row is complete once its last word has been taken and no
+  // word of it is left in the input register or at a queue head. Each queue
+  // keeps its order, so a word of that row can only be at a head.
+  wire row_taken = row[1:0] != done_tag;
+  wire row_complete = row_taken && !(in_valid && in_row_tag == done_tag) && pix_keeps_row == 2'b00;
 
   always @(posedge clk) begin
     if (!rst_n) begin
-      pix_count <= {(PIX_BITS+1){1'b0}};
-      pix_wait <= 3'd0;
+      done_tag <= 2'd0;
       skip <= 1'b0;
       pix_row_done <= 1'b0;
     end
     else begin
-      pix_count <= pix_count_next;
-      pix_wait <= pix_write ? 3'd0 :
-                  (pix_head && pix_wait != 3'd4) ? pix_wait + 3'd1 :
-                                                   pix_wait;
-      // one skipped issue per word that has waited four cycles
-      skip <= pix_head && !pix_write && pix_wait == 3'd3;
-      pix_row_done <= pix_write && pix_entry_last[0];
+      // A word group reads one bank for up to 192 steps, and a head that only
+      // waits for its group to end must not cost issue cycles. A head skips
+      // one issue after 8 cycles while the sequencer waits for a row to start,
+      // since that row may be this one, and after 256 cycles in any case.
+      skip <= pix_overdue != 2'b00;
+      pix_row_done <= row_complete;
+      if (frame_end)
+        done_tag <= 2'd0;
+      else if (row_complete)
+        done_tag <= done_tag + 2'd1;
     end
   end
 
@@ -369,10 +406,10 @@
 
   wire [1:0] head_bank_even = {head_pair, 1'b0};
   wire [1:0] head_bank_odd = {head_pair, 1'b1};
-  // A bank that the pixel head wants is left to it even while a read holds
-  // it off, so the write data select never waits for the read check.
-  wire       pix_on_even = pix_head && pix_head_bank == head_bank_even;
-  wire       pix_on_odd = pix_head && pix_head_bank == head_bank_odd;
+  // A bank that a pixel head wants is left to it even while a read holds it
+  // off, so the write data select never waits for the read check.
+  wire       pix_on_even = pix_head[0] && pix_pair == head_pair;
+  wire       pix_on_odd = pix_head[1] && pix_pair == head_pair;
   wire       drain_even = head_full && drain_found[0] && !bank_read[head_bank_even] && !pix_on_even;
   wire       drain_odd = head_full && drain_found[1] && !bank_read[head_bank_odd] && !pix_on_odd;
 
@@ -486,21 +523,24 @@
   generate
     for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
       wire       odd_bank = (bank % 2) == 1;
+      wire       upper_pair = (bank / 2) == 1;
       wire       read = bank_read[bank];
-      wire       pix_wants = pix_head && pix_head_bank == bank;
+      wire       pix_wants = pix_head[bank % 2] && pix_pair == upper_pair;
       wire       pix_here = pix_wants && !read;
       wire       drain_here = (head_pair == (bank / 2)) && (odd_bank ? drain_odd : drain_even);
       wire [7:0] read_addr = odd_bank ? r0_odd_addr : r0_even_addr;
       wire [7:0] drain_addr = odd_bank ? drain_addr_odd : drain_addr_even;
       wire [63:0] drain_data = odd_bank ? drain_data_odd : drain_data_even;
+      wire [7:0] pix_addr = pix_head_addr[8*(bank % 2) +: 8];
+      wire [63:0] pix_word = pix_head_data[64*(bank % 2) +: 64];
 
       npu_sram_fr u_bank (
         .clk       (clk),
         .rst_n     (rst_n),
         .ce        (read || pix_here || drain_here),
         .we        (!read && (pix_here || drain_here)),
-        .addr      (read ? read_addr : pix_wants ? pix_head_addr : drain_addr),
-        .wdata     (pix_wants ? pix_head_data : drain_data),
+        .addr      (read ? read_addr : pix_wants ? pix_addr : drain_addr),
+        .wdata     (pix_wants ? pix_word : drain_data),
         .rdata     (bank_rdata[64*bank +: 64]),
         .bist_sel  (bist_sel),
         .bist_en   (bist_en),
@@ -520,11 +560,6 @@
 
   always @(posedge clk) begin
     if (rst_n) begin
-      for (check = 0; check < PIX_DEPTH; check = check + 1) begin
-        if (pix_count > check)
-          assert (!(bank_read[{pix_pair, pix_entry_odd[check]}] &&
-                    (pix_entry_odd[check] ? r0_odd_addr : r0_even_addr) == pix_entry_addr[8*check +: 8]));
-      end
       for (check = 0; check < LANES * WB_DEPTH; check = check + 1) begin
         if (wb_entry_pending[check])
           assert (!(bank_read[{wb_entry_pair[check / LANES], wb_entry_odd[check]}] &&
@@ -535,6 +570,37 @@
     end
   end
 
+  // The same for the pixel queues, whose words lie from the head's address
+  // onwards in the row slots. No word is taken without room in its queue,
+  // and a row is complete only once no word of it is left in any entry.
+  generate
+    for (queue = 0; queue < 2; queue = queue + 1) begin : g_pix_check
+      wire [7:0] read_offset = (queue == 1 ? r0_odd_addr : r0_even_addr) - pix_base;
+      wire [7:0] head_offset = g_pix[queue].head_addr - pix_base;
+      wire [8:0] ahead = (read_offset >= head_offset) ? read_offset - head_offset :
+                                                        read_offset + slot_words - head_offset;
+      integer position;
+
+      always @(posedge clk) begin
+        if (rst_n) begin
+          if (bank_read[2 * pix_pair + queue] && {1'b0, read_offset} < slot_words)
+            assert (ahead >= {{(8-PIX_BITS){1'b0}}, g_pix[queue].count});
+          if (g_pix[queue].fill_queue)
+            assert (g_pix[queue].slot < PIX_DEPTH);
+          for (position = 0; position < PIX_DEPTH; position = position + 1) begin
+            if (row_complete && position >= g_pix[queue].pop && position < g_pix[queue].count)
+              assert (g_pix[queue].entry_tag[2*position +: 2] != done_tag);
+          end
+        end
+      end
+    end
+  endgenerate
+
+  always @(posedge clk) begin
+    if (rst_n && row_complete)
+      assert (!(in_valid && in_row_tag == done_tag));
+  end
+
   // ---------------------------------------------------------------------------
   // Read data, align and zero padding
 
diff -ru a/rtl/npu_mbist.v b/rtl/npu_mbist.v
--- a/rtl/npu_mbist.v
+++ b/rtl/npu_mbist.v
@@ -155,7 +155,11 @@
         end
     end
 
-    assign bist_sel   = mbist_mode;
+    // The wrappers are handed to the BIST only while a run is in progress, so
+    // setting mbist_mode alone never takes the SRAMs from the core. The run
+    // term holds mbist_mode too, since the controller's clock stops with it
+    // and its state may freeze outside IDLE.
+    assign bist_sel   = start & (state_q != IDLE);
     assign bist_en    = access_q;
     assign bist_we    = write_q;
     assign bist_addr  = address_q;
diff -ru a/rtl/npu_seq.v b/rtl/npu_seq.v
--- a/rtl/npu_seq.v
+++ b/rtl/npu_seq.v
@@ -59,6 +59,7 @@
   input                  frame_start,
   input                  pix_row_done,
   input                  skip,
+  output reg             row_wait,
   input                  frow_busy,
 
   // feature rows: read request of the address stage
@@ -365,6 +366,14 @@
   wire choose = choose_cont || choose_new || choose_early;
   wire [2:0] new_layer = choose_early ? 3'd0 : pick;
 
+  // no next unit, for want of a row that may start
+  always @(posedge clk) begin
+    if (!rst_n)
+      row_wait <= 1'b0;
+    else
+      row_wait <= can_choose && !choose;
+  end
+
   assign start_inc = (choose_new || choose_early) ? (8'd1 << new_layer) : 8'd0;
 
   wire [31:0] sel_d0 = d0_vec[32*next_layer +: 32];
diff -ru a/rtl/raiatea_npu.v b/rtl/raiatea_npu.v
--- a/rtl/raiatea_npu.v
+++ b/rtl/raiatea_npu.v
@@ -147,6 +147,7 @@
   wire        frame_err;
   wire        pix_row_done;
   wire        skip;
+  wire        row_wait;
   wire        frow_busy;
   wire        rd_even_en;
   wire        rd_odd_en;
@@ -406,6 +407,7 @@
     .frame_start    (frame_start),
     .pix_row_done   (pix_row_done),
     .skip           (skip),
+    .row_wait       (row_wait),
     .frow_busy      (frow_busy),
     .rd_even_en     (rd_even_en),
     .rd_odd_en      (rd_odd_en),
@@ -459,6 +461,7 @@
     .frame_err     (frame_err),
     .pix_row_done  (pix_row_done),
     .skip          (skip),
+    .row_wait      (row_wait),
     .busy          (frow_busy),
     .rd_even_en    (rd_even_en),
     .rd_odd_en     (rd_odd_en),
