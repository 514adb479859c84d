`timescale 1ns / 1ps

// Self-checking top-level testbench of raiatea_npu, one run per +test=NAME
module raiatea_npu_tb;

  localparam IMAGE_WORDS  = 4096;
  localparam STREAM_WORDS = 16384;
  localparam QUEUE_WORDS  = 32768;

  localparam [7:0] ADDR_ID      = 8'h00;
  localparam [7:0] ADDR_CONFIG  = 8'h01;
  localparam [7:0] ADDR_CTRL    = 8'h02;
  localparam [7:0] ADDR_STATUS  = 8'h03;
  localparam [7:0] ADDR_ECC_CNT = 8'h04;
  localparam [7:0] ADDR_FRAMES  = 8'h05;

  localparam [7:0] RUN      = 8'h01;
  localparam [7:0] ECC_INJ1 = 8'h02;
  localparam [7:0] ECC_INJ2 = 8'h04;
  localparam [7:0] CNT_CLR  = 8'h08;

  localparam [7:0] LOADED     = 8'h01;
  localparam [7:0] BUSY       = 8'h02;
  localparam [7:0] ECC_DED    = 8'h04;
  localparam [7:0] FRAME_ERR  = 8'h08;
  localparam [7:0] MBIST_DONE = 8'h10;
  localparam [7:0] MBIST_FAIL = 8'h20;
  localparam [7:0] WDROP      = 8'h40;

  // res_ready patterns
  localparam READY_ALWAYS = 0;
  localparam READY_RANDOM = 1;
  localparam READY_LONG   = 2;
  localparam READY_NEVER  = 3;

  // ports
  reg         core_clk;
  reg         core_rst_n;
  reg         ring_clk;
  reg         ring_rst_n;
  reg  [63:0] pix_data;
  reg         pix_first;
  reg         pix_valid;
  wire        pix_ready;
  reg  [31:0] wld_data;
  reg         wld_first;
  reg         wld_valid;
  wire        wld_ready;
  wire [63:0] res_data;
  wire        res_first;
  wire        res_valid;
  reg         res_ready;
  wire  [7:0] ring_in_data;
  wire        ring_in_valid;
  wire  [7:0] ring_out_data;
  wire        ring_out_valid;
  reg         test_mode;
  reg         scan_enable;
  reg   [7:0] scan_in;
  wire  [7:0] scan_out;
  reg         mbist_mode;
  reg         mbist_start;
  wire        mbist_done;
  wire        mbist_fail;

  raiatea_npu dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix_data       (pix_data),
    .pix_first      (pix_first),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .wld_data       (wld_data),
    .wld_first      (wld_first),
    .wld_valid      (wld_valid),
    .wld_ready      (wld_ready),
    .res_data       (res_data),
    .res_first      (res_first),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (mbist_mode),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // verdict
  string  test_name;
  integer errors;
  integer reported;

  task fail(input string message);
    begin
      if (reported < 40)
        $display("BENCH FAIL %s at %t: %s", test_name, $realtime, message);
      reported = reported + 1;
      errors = errors + 1;
    end
  endtask

  task finish_run;
    begin
      errors = errors + ring.errors;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // The run ends in this time step, so the caller must not go on.
  task stop(input string message);
    begin
      fail(message);
      finish_run;
      forever @(posedge core_clk);
    end
  endtask

  // clocks
  real period_ns;
  real core_high_ns;
  real core_low_ns;

  initial begin
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("core_clk period %0.3f ns", period_ns);
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    core_clk = 1'b0;
    #0.25;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  // ring_clk is 10 ns with an offset that no core edge repeats
  initial begin
    ring_clk = 1'b0;
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // case files
  reg [32:0] image   [0:IMAGE_WORDS];
  reg [67:0] pixels  [0:STREAM_WORDS];
  reg [67:0] results [0:STREAM_WORDS];
  reg [32:0] info    [0:15];
  integer image_words;
  integer pixel_words;
  integer result_words;
  integer frame_steps;
  integer frames;
  integer lanes;
  integer words_per_row;
  integer rows;
  integer channels;
  integer layers;
  integer frame_pixels;
  integer frame_results;

  task load_case(input string name);
    string  folder;
    integer index;
    begin
      folder = {"tests/cases/", name, "/"};
      for (index = 0; index <= IMAGE_WORDS; index = index + 1)
        image[index] = {1'b1, 32'h0};
      for (index = 0; index <= STREAM_WORDS; index = index + 1) begin
        pixels[index] = {4'hf, 64'h0};
        results[index] = {4'hf, 64'h0};
      end
      for (index = 0; index < 16; index = index + 1)
        info[index] = {1'b1, 32'h0};

      $readmemh({folder, "info.hex"}, info);
      for (index = 0; index < 10; index = index + 1)
        if (info[index][32])
          stop($sformatf("%sinfo.hex is missing or has no line %0d", folder, index));
      if (!info[10][32])
        stop($sformatf("%sinfo.hex has more than ten lines", folder));
      image_words = info[0][31:0];
      pixel_words = info[1][31:0];
      result_words = info[2][31:0];
      frame_steps = info[3][31:0];
      frames = info[4][31:0];
      lanes = info[5][31:0];
      words_per_row = info[6][31:0];
      rows = info[7][31:0];
      channels = info[8][31:0];
      layers = info[9][31:0];
      if (image_words < 8 || image_words > IMAGE_WORDS || frames < 1 || lanes < 1 || lanes > 15
          || rows < 1 || words_per_row < 1 || channels < 1 || layers < 1
          || pixel_words > STREAM_WORDS || result_words > STREAM_WORDS || result_words < 1
          || pixel_words != frames * rows * channels * words_per_row
          || result_words % (frames * rows * words_per_row * lanes) != 0)
        stop($sformatf("%sinfo.hex does not describe a legal case", folder));
      frame_pixels = pixel_words / frames;
      frame_results = result_words / frames;

      $readmemh({folder, "image.hex"}, image);
      for (index = 0; index < image_words; index = index + 1)
        if (image[index][32])
          stop($sformatf("%simage.hex has %0d words, info.hex says %0d", folder, index, image_words));
      if (!image[image_words][32])
        stop($sformatf("%simage.hex has more than %0d words", folder, image_words));
      if (image[0][12:0] != image_words || image[0][15:13] != layers - 1 || image[0][18:16] != words_per_row - 1
          || image[0][28:19] != rows - 1 || image[1][3:0] != channels - 1)
        stop($sformatf("%simage.hex header 0x%08h 0x%08h disagrees with info.hex", folder, image[0][31:0], image[1][31:0]));

      $readmemh({folder, "pixels.hex"}, pixels);
      $readmemh({folder, "results.hex"}, results);
      for (index = 0; index < pixel_words; index = index + 1) begin
        if (pixels[index][67:65] != 3'd0)
          stop($sformatf("%spixels.hex line %0d is missing or not a first flag and a word (info.hex says %0d words)",
                         folder, index + 1, pixel_words));
        if (pixels[index][64] != (index % frame_pixels == 0))
          stop($sformatf("%spixels.hex word %0d has a wrong first flag", folder, index));
      end
      if (pixels[pixel_words][67:64] != 4'hf)
        stop($sformatf("%spixels.hex has more than %0d words", folder, pixel_words));
      for (index = 0; index < result_words; index = index + 1) begin
        if (results[index][67:65] != 3'd0)
          stop($sformatf("%sresults.hex line %0d is missing or not a first flag and a word (info.hex says %0d words)",
                         folder, index + 1, result_words));
        if (results[index][64] != (index % frame_results == 0))
          stop($sformatf("%sresults.hex word %0d has a wrong first flag", folder, index));
      end
      if (results[result_words][67:64] != 4'hf)
        stop($sformatf("%sresults.hex has more than %0d words", folder, result_words));

      $display("case %s: %0d image words, %0d frames of %0d pixel words and %0d result words, %0d steps, LANES %0d",
               name, image_words, frames, frame_pixels, frame_results, frame_steps, lanes);
    end
  endtask

  // stimulus noise, the same in every simulator
  reg [31:0] noise;

  function [31:0] xorshift(input [31:0] value);
    reg [31:0] next;
    begin
      next = value ^ (value << 13);
      next = next ^ (next >> 17);
      xorshift = next ^ (next << 5);
    end
  endfunction

  // Stream queues. A pixel entry carries the driven pix_first and data, and
  // two tags that mark the first and last word of a frame that is checked.
  reg [66:0] pix_queue [0:QUEUE_WORDS-1];
  reg [32:0] wld_queue [0:QUEUE_WORDS-1];
  integer pix_head;
  integer pix_tail;
  integer wld_head;
  integer wld_tail;
  reg     pix_gaps;
  integer ready_mode;
  integer ready_hold;

  task push_pixel(input [63:0] data, input first, input frame_start, input frame_end);
    begin
      if (pix_tail >= QUEUE_WORDS)
        stop("pixel queue overflow");
      pix_queue[pix_tail] = {frame_end, frame_start, first, data};
      pix_tail = pix_tail + 1;
    end
  endtask

  task push_weight(input [31:0] data, input first);
    begin
      if (wld_tail >= QUEUE_WORDS)
        stop("weight queue overflow");
      wld_queue[wld_tail] = {first, data};
      wld_tail = wld_tail + 1;
    end
  endtask

  // core side monitors
  integer core_cycle;
  integer res_next;
  integer res_end;
  integer res_ignored;
  reg     res_ignore;
  integer mismatches;
  reg     in_frame;
  integer frame_start_cycle;
  integer measure_first;
  integer measure_last;
  reg     core_reset_seen;
  integer release_cycle;
  integer first_pix_after_release;
  integer first_wld_after_release;

  // RUN has read back set over the ring, and no write has cleared it since
  reg     run_on;

  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
    run_on = 1'b0;
  end

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;

    // Ready and valid fall with the asynchronous reset, so no transfer
    // completes at an edge inside a core reset.
    if (!core_rst_n || core_reset_seen) begin
      if (pix_ready)
        fail("pix_ready high at a core_clk edge during core reset");
      if (wld_ready)
        fail("wld_ready high at a core_clk edge during core reset");
      if (res_valid)
        fail("res_valid high at a core_clk edge during core reset");
    end
    core_reset_seen = !core_rst_n;

    if (in_frame && wld_ready && core_cycle > frame_start_cycle + 4)
      fail("wld_ready high while a frame is in progress");
    if (run_on && wld_ready)
      fail(wld_valid ? "weight port took a word while RUN is set" : "wld_ready high while RUN is set");

    // pixels
    if (pix_valid && pix_ready) begin
      if (pix_head >= pix_tail)
        fail("pixel word taken with nothing offered");
      else begin
        if (pix_queue[pix_head][65]) begin
          in_frame = 1'b1;
          frame_start_cycle = core_cycle;
          if (measure_first < 0)
            measure_first = core_cycle;
        end
        if (pix_queue[pix_head][66])
          in_frame = 1'b0;
        pix_head = pix_head + 1;
      end
      if (first_pix_after_release < 0)
        first_pix_after_release = core_cycle;
    end

    // weights
    if (wld_valid && wld_ready) begin
      if (wld_head >= wld_tail)
        fail("weight word taken with nothing offered");
      else
        wld_head = wld_head + 1;
      if (first_wld_after_release < 0)
        first_wld_after_release = core_cycle;
    end

    // results
    if (res_valid && res_ready) begin
      if (res_ignore)
        res_ignored = res_ignored + 1;
      else if (res_next >= res_end)
        fail($sformatf("unexpected result word 0x%016h first %0d", res_data, res_first));
      else begin
        if ({res_first, res_data} !== results[res_next][64:0]) begin
          mismatches = mismatches + 1;
          fail($sformatf("result word %0d of frame %0d: got first %0d data 0x%016h, expected first %0d data 0x%016h",
                         res_next % frame_results, res_next / frame_results, res_first, res_data,
                         results[res_next][64], results[res_next][63:0]));
        end
        res_next = res_next + 1;
        measure_last = core_cycle;
      end
    end
  end

  // drivers, away from the rising edge
  always @(negedge core_clk) begin
    noise = xorshift(noise);

    if (pix_head < pix_tail && !(pix_gaps && noise[2:0] == 3'd0)) begin
      pix_valid <= 1'b1;
      pix_first <= pix_queue[pix_head][64];
      pix_data <= pix_queue[pix_head][63:0];
    end
    else begin
      pix_valid <= 1'b0;
      pix_first <= 1'b0;
    end

    if (wld_head < wld_tail) begin
      wld_valid <= 1'b1;
      wld_first <= wld_queue[wld_head][32];
      wld_data <= wld_queue[wld_head][31:0];
    end
    else begin
      wld_valid <= 1'b0;
      wld_first <= 1'b0;
    end

    case (ready_mode)
      READY_ALWAYS: res_ready <= 1'b1;
      READY_RANDOM: res_ready <= noise[9:8] != 2'd0;
      READY_NEVER:  res_ready <= 1'b0;
      default: begin
        // long stalls with short bursts between them
        if (ready_hold > 0)
          ready_hold = ready_hold - 1;
        else if (res_ready) begin
          res_ready <= 1'b0;
          ready_hold = 150 + noise[16:8];
        end
        else begin
          res_ready <= 1'b1;
          ready_hold = noise[13:12];
        end
      end
    endcase
  end

  // register access over the ring
  integer crossings;

  task reg_read(input [7:0] address, output [7:0] value);
    ring.read(address, value);
  endtask

  task reg_write(input [7:0] address, input [7:0] value);
    begin
      if (address == ADDR_CTRL && !value[0])
        run_on = 1'b0;
      ring.write(address, value);
      if (address == ADDR_CTRL)
        crossings = crossings + 1;
    end
  endtask

  task reg_expect(input [7:0] address, input [7:0] mask, input [7:0] value, input string what);
    reg [7:0] got;
    begin
      reg_read(address, got);
      if ((got & mask) != value)
        fail($sformatf("%s: register 0x%02h reads 0x%02h, expected 0x%02h under mask 0x%02h", what, address, got, value, mask));
    end
  endtask

  // The ring answers from a copy that the core refreshes, so a change made
  // in the core shows after some reads.
  task reg_poll(input [7:0] address, input [7:0] mask, input [7:0] value, input integer limit, input string what);
    reg [7:0] got;
    integer   count;
    begin
      count = 0;
      reg_read(address, got);
      while ((got & mask) != value && count < limit) begin
        reg_read(address, got);
        count = count + 1;
      end
      if ((got & mask) != value)
        fail($sformatf("%s: register 0x%02h still reads 0x%02h after %0d reads, expected 0x%02h under mask 0x%02h",
                       what, address, got, limit, value, mask));
    end
  endtask

  task reg_poll_nonzero(input [7:0] address, input string what);
    reg [7:0] got;
    integer   count;
    begin
      count = 0;
      reg_read(address, got);
      while (got == 8'h00 && count < 40) begin
        reg_read(address, got);
        count = count + 1;
      end
      if (got == 8'h00)
        fail($sformatf("%s: register 0x%02h still reads 0 after %0d reads", what, address, count));
    end
  endtask

  task set_ctrl(input [7:0] value);
    begin
      reg_write(ADDR_CTRL, value);
      reg_poll(ADDR_CTRL, 8'h0f, value, 40, "CTRL after a write");
      run_on = value[0];
    end
  endtask

  // a write to CTRL that leaves the crossing toggled an odd number of times
  task make_crossings_odd(input [7:0] value);
    begin
      if (crossings % 2 == 0)
        set_ctrl(value);
    end
  endtask

  task check_identity;
    begin
      reg_expect(ADDR_ID, 8'hff, 8'h52, "ID");
      reg_expect(ADDR_CONFIG, 8'h0f, lanes[7:0], "CONFIG.LANES against the case's LANES");
    end
  endtask

  // waits
  task wait_weights_taken(input integer limit);
    integer count;
    begin
      count = 0;
      while (wld_head < wld_tail && count < limit) begin
        @(posedge core_clk);
        count = count + 1;
      end
      if (wld_head < wld_tail)
        stop($sformatf("weight port took %0d of %0d words in %0d cycles", wld_head, wld_tail, limit));
    end
  endtask

  task wait_pixels_taken(input integer limit);
    integer count;
    begin
      count = 0;
      while (pix_head < pix_tail && count < limit) begin
        @(posedge core_clk);
        count = count + 1;
      end
      if (pix_head < pix_tail)
        stop($sformatf("pixel port took %0d of %0d words in %0d cycles", pix_head, pix_tail, limit));
    end
  endtask

  task wait_results(input integer limit);
    integer count;
    begin
      count = 0;
      while (res_next < res_end && count < limit) begin
        @(posedge core_clk);
        count = count + 1;
      end
      if (res_next < res_end)
        stop($sformatf("%0d of %0d result words after %0d cycles", res_next, res_end, limit));
    end
  endtask

  // after the last expected word, no further word may come
  task wait_quiet(input integer cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // core cycles that a frame may take with the stream patterns of a run
  function integer frame_limit(input integer count);
    frame_limit = count * (4 * frame_steps + 40 * frame_results + 20 * frame_pixels + 4000)
                  * (ready_mode == READY_LONG ? 40 : 1);
  endfunction

  // resets
  task start_run;
    begin
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      #1.0;
      ring_rst_n = 1'b1;
      @(negedge core_clk);
      core_rst_n = 1'b1;
      repeat (5) @(posedge ring_clk);
      check_identity;
    end
  endtask

  task flush_streams;
    begin
      pix_head = pix_tail;
      wld_head = wld_tail;
      pix_valid = 1'b0;
      pix_first = 1'b0;
      wld_valid = 1'b0;
      wld_first = 1'b0;
      res_end = res_next;
      in_frame = 1'b0;
    end
  endtask

  // Assert the core reset between edges. The bench drops its own work in
  // flight with it.
  task core_reset_assert;
    begin
      @(negedge core_clk);
      #(core_high_ns / 3.0);
      core_rst_n = 1'b0;
      flush_streams;
    end
  endtask

  task core_reset_release;
    begin
      @(negedge core_clk);
      core_rst_n = 1'b1;
      release_cycle = core_cycle;
      first_pix_after_release = -1;
      first_wld_after_release = -1;
      crossings = 0;
    end
  endtask

  // the ports take a word within a few cycles of the reset ending
  task check_first_transfers(input integer limit, input check_pixels, input check_weights);
    begin
      repeat (limit) @(posedge core_clk);
      #0.01;
      if (check_pixels && (first_pix_after_release < 0 || first_pix_after_release > release_cycle + limit))
        fail($sformatf("pixel port took no word within %0d cycles of the core reset ending", limit));
      else if (check_pixels)
        $display("pixel port took its first word %0d cycles after core_rst_n rose", first_pix_after_release - release_cycle);
      if (check_weights && (first_wld_after_release < 0 || first_wld_after_release > release_cycle + limit))
        fail($sformatf("weight port took no word within %0d cycles of the core reset ending", limit));
      else if (check_weights)
        $display("weight port took its first word %0d cycles after core_rst_n rose", first_wld_after_release - release_cycle);
    end
  endtask

  // image and frames
  task queue_image(input integer from, input first);
    integer index;
    begin
      for (index = from; index < image_words; index = index + 1)
        push_weight(image[index][31:0], first && index == from);
    end
  endtask

  // The weight port waits while RUN is set or a frame is in progress, so the
  // host clears RUN and waits for BUSY to read 0 before it offers a word.
  task halt_engine(output [7:0] ctrl);
    begin
      reg_read(ADDR_CTRL, ctrl);
      ctrl = ctrl & 8'h0f;
      if (ctrl[0])
        set_ctrl(ctrl & ~RUN);
      reg_poll(ADDR_STATUS, BUSY, 8'h00, 40, "STATUS.BUSY before a load");
    end
  endtask

  // RUN is set again once the image is in, if it was set before.
  task load_image(input integer junk_before, input integer junk_after);
    integer   index;
    reg [7:0] ctrl;
    begin
      halt_engine(ctrl);
      for (index = 0; index < junk_before; index = index + 1) begin
        noise = xorshift(noise);
        push_weight({19'd0, noise[12:0]}, 1'b0);
      end
      queue_image(0, 1'b1);
      for (index = 0; index < junk_after; index = index + 1) begin
        noise = xorshift(noise);
        push_weight(noise, 1'b0);
      end
      wait_weights_taken(4 * (image_words + junk_before + junk_after) + 200);
      reg_poll(ADDR_STATUS, LOADED, LOADED, 40, "STATUS.LOADED after the image");
      if (ctrl[0])
        set_ctrl(ctrl);
    end
  endtask

  // The CTRL bits 'inject' are set only while word 'marked' is stored. The
  // port is left idle around that word, so each change lands between words.
  task load_marked_word(input integer marked, input [7:0] inject);
    integer   index;
    reg [7:0] ctrl;
    begin
      halt_engine(ctrl);
      for (index = 0; index < marked; index = index + 1)
        push_weight(image[index][31:0], index == 0);
      wait_weights_taken(4 * marked + 200);
      set_ctrl(inject);
      push_weight(image[marked][31:0], marked == 0);
      wait_weights_taken(200);
      set_ctrl(ctrl & ~RUN);
      for (index = marked + 1; index < image_words; index = index + 1)
        push_weight(image[index][31:0], 1'b0);
      wait_weights_taken(4 * image_words + 200);
      reg_poll(ADDR_STATUS, LOADED, LOADED, 40, "STATUS.LOADED after the image");
    end
  endtask

  // Offer frame number 'frame' of the case and expect its results.
  task queue_frame(input integer frame, input integer stray_first);
    integer index;
    integer base;
    begin
      base = (frame % frames) * frame_pixels;
      for (index = 0; index < frame_pixels; index = index + 1)
        push_pixel(pixels[base + index][63:0], index == 0 || index == stray_first,
                   index == 0, index == frame_pixels - 1);
    end
  endtask

  task expect_frame(input integer frame);
    begin
      if (res_next != res_end)
        stop("a frame was expected before the previous one ended");
      res_next = (frame % frames) * frame_results;
      res_end = res_next + frame_results;
    end
  endtask

  task run_frame(input integer frame);
    begin
      expect_frame(frame);
      queue_frame(frame, -1);
      wait_results(frame_limit(1));
    end
  endtask

  task check_counters(input [7:0] status, input integer frames_done, input string what);
    begin
      reg_poll(ADDR_STATUS, 8'h7f, status, 40, {what, ": STATUS"});
      reg_poll(ADDR_FRAMES, 8'hff, frames_done[7:0], 40, {what, ": FRAMES"});
    end
  endtask

  // power figures: steps of all lanes against cycles from the first pixel
  // taken to the last result word
  task report_rate(input string figure, input integer frame_count);
    integer cycles;
    real    rate;
    begin
      cycles = measure_last - measure_first;
      if (measure_first < 0 || cycles <= 0)
        fail("no cycles measured for the lane rate");
      else begin
        rate = 100.0 * frame_steps * frame_count / cycles;
        $display("%0d steps in %0d cycles", frame_steps * frame_count, cycles);
        $display("FIGURE %s %0.2f", figure, rate);
        if (figure == "lane_rate_pct")
          $display("FIGURE cycles %0d", cycles);
      end
    end
  endtask

  // runs
  task test_smoke;
    reg [7:0] ctrl;
    begin
      load_case("smoke");
      start_run;

      // registers after reset
      reg_expect(ADDR_CTRL, 8'h0f, 8'h00, "CTRL after reset");
      reg_expect(ADDR_STATUS, 8'h7f, 8'h00, "STATUS after reset");
      reg_expect(ADDR_ECC_CNT, 8'hff, 8'h00, "ECC_CNT after reset");
      reg_expect(ADDR_FRAMES, 8'hff, 8'h00, "FRAMES after reset");
      reg_expect(8'h06, 8'hff, 8'h00, "unused address 0x06");
      reg_expect(8'hff, 8'hff, 8'h00, "unused address 0xff");

      // read-only and unused addresses ignore writes
      reg_write(ADDR_ID, 8'h00);
      reg_write(ADDR_STATUS, 8'h7f);
      reg_write(8'h06, 8'h33);
      reg_expect(ADDR_ID, 8'hff, 8'h52, "ID after a write");
      reg_expect(ADDR_STATUS, 8'h7f, 8'h00, "STATUS after a write");
      reg_expect(8'h06, 8'hff, 8'h00, "address 0x06 after a write");

      // Packets for other nodes pass with hop less one, finished ones
      // unchanged, and neither is executed here.
      ring.packet(8'h41, ADDR_CTRL, RUN, 1'b1);
      ring.idle;
      ring.packet(8'hc0, ADDR_CTRL, RUN, 1'b1);
      ring.idle;
      ring.packet(8'h05, ADDR_CTRL, 8'ha5, 1'b1);
      ring.idle;
      ring.packet(8'h80, ADDR_CTRL, 8'h3c, 1'b1);
      ring.idle;
      ring.settle;
      repeat (4) reg_expect(ADDR_CTRL, 8'h0f, 8'h00, "CTRL after packets for other nodes");

      // writes at the closest legal spacing are both applied
      reg_write(ADDR_CTRL, CNT_CLR);
      reg_write(ADDR_CTRL, 8'h00);
      reg_poll(ADDR_CTRL, 8'h0f, 8'h00, 40, "CTRL after two writes eight cycles apart");
      reg_expect(ADDR_STATUS, WDROP, 8'h00, "STATUS.WDROP after legal writes");

      // words before the first marker and after the image are dropped
      load_image(5, 7);
      reg_expect(ADDR_STATUS, 8'h7f, LOADED, "STATUS after loading");
      set_ctrl(RUN);

      // first frame, always ready
      ready_mode = READY_ALWAYS;
      run_frame(0);

      // second frame with a stray pix_first inside and random backpressure
      ready_mode = READY_RANDOM;
      pix_gaps = 1'b1;
      expect_frame(1);
      queue_frame(1, frame_pixels > 1 ? frame_pixels / 2 : -1);
      wait_results(frame_limit(1));
      wait_quiet(200);

      check_counters(frame_pixels > 1 ? LOADED | FRAME_ERR : LOADED, 2, "after two frames");
      reg_expect(ADDR_ECC_CNT, 8'hff, 8'h00, "ECC_CNT after clean frames");

      // CNT_CLR holds the counters and sticky bits at zero
      set_ctrl(RUN | CNT_CLR);
      check_counters(LOADED, 0, "with CNT_CLR");
      set_ctrl(RUN);
      check_counters(LOADED, 0, "after CNT_CLR");

      // and the engine still runs
      ready_mode = READY_ALWAYS;
      pix_gaps = 1'b0;
      run_frame(0);
      wait_quiet(100);
      check_counters(LOADED, 1, "after the third frame");

      // Another image of the same shape, with its table at the same address,
      // is offered while RUN is set. The port takes it only once RUN is
      // cleared, and the decoders must not reuse the table of the old one.
      load_case("smoke_reload");
      queue_image(0, 1'b1);
      repeat (300) @(posedge core_clk);
      halt_engine(ctrl);
      wait_weights_taken(4 * image_words + 200);
      reg_poll(ADDR_STATUS, LOADED, LOADED, 40, "STATUS.LOADED after the second image");
      set_ctrl(RUN);
      run_all_frames(READY_RANDOM, 1'b1, 1);
    end
  endtask

  task test_workload(input string name, input string figure);
    begin
      load_case(name);
      start_run;
      load_image(0, 0);
      set_ctrl(RUN);

      ready_mode = READY_ALWAYS;
      pix_gaps = 1'b0;
      measure_first = -1;
      expect_frame(0);
      queue_frame(0, -1);

      // a frame is in progress while the ring reads the status
      repeat (200) @(posedge core_clk);
      if (res_next < res_end)
        reg_poll(ADDR_STATUS, LOADED | BUSY, LOADED | BUSY, 20, "STATUS during the frame");

      wait_results(frame_limit(1));
      report_rate(figure, 1);
      wait_quiet(100);
      check_counters(LOADED, 1, "after the frame");
      reg_expect(ADDR_ECC_CNT, 8'hff, 8'h00, "ECC_CNT after the frame");
    end
  endtask

  // every frame of the loaded case, offered back to back
  task run_all_frames(input integer mode, input gaps, input integer frames_before);
    integer frame;
    begin
      ready_mode = mode;
      pix_gaps = gaps;
      res_next = 0;
      res_end = result_words;
      for (frame = 0; frame < frames; frame = frame + 1)
        queue_frame(frame, -1);
      wait_results(frame_limit(frames));
      wait_quiet(100);
      check_counters(LOADED, frames_before + frames, "after the frames");
    end
  endtask

  task test_case(input string name, input integer mode, input gaps);
    begin
      load_case(name);
      start_run;
      load_image(0, 0);
      set_ctrl(RUN);
      run_all_frames(mode, gaps, 0);
    end
  endtask

  // two more networks loaded over the first without a reset
  task test_order;
    integer frames_before;
    begin
      test_case("order", READY_ALWAYS, 1'b0);
      frames_before = frames;
      load_case("long_codes");
      load_image(0, 0);
      run_all_frames(READY_ALWAYS, 1'b0, frames_before);
      frames_before = frames_before + frames;
      load_case("deep");
      load_image(0, 0);
      run_all_frames(READY_RANDOM, 1'b1, frames_before);
    end
  endtask

  task test_ecc;
    integer   index;
    integer   frames_done;
    integer   reads;
    reg [7:0] count;
    reg [7:0] previous;
    begin
      // A single error in the word after the descriptors, which no
      // descriptor or filter entry points to, is never read or counted.
      load_case("smoke_spare");
      start_run;
      load_marked_word(2 + 2 * layers, ECC_INJ1);
      set_ctrl(RUN);
      run_frame(0);
      wait_quiet(100);
      reg_expect(ADDR_ECC_CNT, 8'hff, 8'h00, "ECC_CNT with an error only in an unused word");
      check_counters(LOADED, 1, "after a frame with an error only in an unused word");

      // Single errors are corrected and counted, and the count saturates.
      load_case("smoke");
      set_ctrl(ECC_INJ1);
      load_image(0, 0);
      set_ctrl(RUN);
      frames_done = 1;
      count = 8'd0;
      while (count != 8'hff && frames_done < 40) begin
        previous = count;
        run_frame(frames_done);
        frames_done = frames_done + 1;
        reads = 0;
        reg_read(ADDR_ECC_CNT, count);
        while (count == previous && reads < 40) begin
          reg_read(ADDR_ECC_CNT, count);
          reads = reads + 1;
        end
        $display("ECC_CNT %0d after frame %0d on an image with single errors", count, frames_done - 1);
        if (count <= previous)
          stop($sformatf("ECC_CNT went from %0d to %0d over a frame with single errors", previous, count));
      end
      if (count != 8'hff)
        fail("ECC_CNT did not reach 255");
      run_frame(frames_done);
      frames_done = frames_done + 1;
      wait_quiet(100);
      reg_expect(ADDR_ECC_CNT, 8'hff, 8'hff, "ECC_CNT held at 255");
      check_counters(LOADED, frames_done, "after frames with single errors");

      set_ctrl(RUN | CNT_CLR);
      reg_poll(ADDR_ECC_CNT, 8'hff, 8'h00, 40, "ECC_CNT with CNT_CLR");
      set_ctrl(RUN);
      run_frame(0);
      reg_poll_nonzero(ADDR_ECC_CNT, "ECC_CNT counting again after CNT_CLR");

      // Double errors are detected. The words are used as read, so the
      // results are not checked and a core reset ends the frame.
      set_ctrl(ECC_INJ2);
      load_image(0, 0);
      set_ctrl(RUN);
      res_ignore = 1'b1;
      for (index = 0; index < frame_pixels; index = index + 1)
        push_pixel(pixels[index][63:0], index == 0, 1'b0, 1'b0);
      reg_poll(ADDR_STATUS, ECC_DED, ECC_DED, 200, "STATUS.ECC_DED with double errors");

      core_reset_assert;
      repeat (6) @(posedge core_clk);
      res_ignore = 1'b0;
      core_reset_release;
      $display("%0d result words of the frame with double errors were not checked", res_ignored);
      reg_poll(ADDR_STATUS, 8'h7f, 8'h00, 40, "STATUS after the core reset");
      reg_poll(ADDR_ECC_CNT, 8'hff, 8'h00, 40, "ECC_CNT after the core reset");
      load_image(0, 0);
      set_ctrl(RUN);
      run_frame(1);
      wait_quiet(100);
      check_counters(LOADED, 1, "after recovering from double errors");
    end
  endtask

  task test_mbist;
    integer count;
    reg     held;
    begin
      load_case("smoke");
      mbist_mode = 1'b1;
      start_run;

      repeat (10) @(negedge core_clk);
      mbist_start = 1'b1;
      count = 0;
      while (!mbist_done && count < 400000) begin
        @(negedge core_clk);
        count = count + 1;
      end
      if (!mbist_done)
        stop("mbist_done did not rise");
      $display("memory BIST took %0d cycles", count);
      if (mbist_fail)
        fail("mbist_fail high after the BIST of good memories");
      reg_poll(ADDR_STATUS, MBIST_DONE | MBIST_FAIL, MBIST_DONE, 40, "STATUS after the BIST");

      // both hold until mbist_start falls
      held = 1'b1;
      repeat (300) begin
        @(negedge core_clk);
        held = held && mbist_done && !mbist_fail;
      end
      if (!held)
        fail("mbist_done and mbist_fail did not hold while mbist_start stayed high");
      mbist_start = 1'b0;
      repeat (20) @(negedge core_clk);
      if (mbist_done || mbist_fail)
        fail("mbist_done or mbist_fail still high 20 cycles after mbist_start fell");

      // back to functional mode behind a core reset
      core_reset_assert;
      mbist_mode = 1'b0;
      repeat (4) @(posedge core_clk);
      core_reset_release;
      reg_poll(ADDR_STATUS, 8'h7f, 8'h00, 40, "STATUS after leaving BIST");
      load_image(0, 0);
      set_ctrl(RUN);
      run_frame(0);
      wait_quiet(100);
      check_counters(LOADED, 1, "after a frame behind the BIST");
    end
  endtask

  // A core reset during frame 1, either half-way through its pixel words or
  // a third of the way through its results, with an odd number of writes
  // crossed. Frame 0 follows once the image is loaded again.
  task reset_mid_frame(input by_pixels);
    integer stop_at;
    integer index;
    integer leftover;
    begin
      make_crossings_odd(RUN);
      ready_mode = READY_RANDOM;
      expect_frame(1);
      stop_at = by_pixels ? pix_tail + frame_pixels / 2 : res_next + frame_results / 3;
      queue_frame(1, -1);
      if (by_pixels)
        while (pix_head < stop_at)
          @(posedge core_clk);
      else
        while (res_next < stop_at)
          @(posedge core_clk);
      leftover = pix_tail - pix_head;
      core_reset_assert;
      $display("core reset mid-frame with %0d pixel words not taken and %0d result words out",
               leftover, res_next - (1 % frames) * frame_results);

      // The ring goes on, and answers from the old copy.
      reg_expect(ADDR_CTRL, 8'h0f, RUN, "CTRL read during core reset (old copy)");
      reg_expect(ADDR_STATUS, LOADED, LOADED, "STATUS read during core reset (old copy)");
      ring.packet(8'h02, ADDR_STATUS, 8'h11, 1'b1);
      ring.idle;
      ring.settle;
      check_identity;

      // Every port is offered work from the first cycle after the reset:
      // the rest of the frame and a whole frame before the image is loaded
      // (all taken and dropped), and the image itself.
      ready_mode = READY_ALWAYS;
      for (index = frame_pixels - leftover; index < frame_pixels; index = index + 1)
        push_pixel(pixels[(1 % frames) * frame_pixels + index][63:0], 1'b0, 1'b0, 1'b0);
      for (index = 0; index < frame_pixels; index = index + 1)
        push_pixel(pixels[index][63:0], index == 0, 1'b0, 1'b0);
      queue_image(0, 1'b1);
      @(posedge ring_clk);
      #2.0;
      core_reset_release;
      check_identity;
      check_first_transfers(8, 1'b1, 1'b1);

      // The core sends its reset values, and the old write is not replayed.
      reg_poll(ADDR_CTRL, 8'h0f, 8'h00, 40, "CTRL after the core reset");
      repeat (3) reg_expect(ADDR_CTRL, 8'h0f, 8'h00, "CTRL some time after the core reset");
      reg_poll(ADDR_FRAMES, 8'hff, 8'h00, 40, "FRAMES after the core reset");
      wait_pixels_taken(2000);
      wait_weights_taken(4 * image_words + 200);
      reg_poll(ADDR_STATUS, 8'h7f, LOADED, 40, "STATUS after reloading");

      // only a marked frame once loaded and running makes results
      set_ctrl(RUN);
      run_frame(0);
      wait_quiet(100);
      check_counters(LOADED, 1, "after the frame that followed the reset");
    end
  endtask

  // core reset alone, mid-frame and mid-load
  task test_reset_core;
    integer   leftover;
    integer   delay;
    reg [7:0] ctrl;
    begin
      load_case("smoke");
      start_run;
      load_image(0, 0);
      set_ctrl(RUN);
      run_frame(0);
      check_counters(LOADED, 1, "before the resets");

      reset_mid_frame(1'b1);
      reset_mid_frame(1'b0);

      // mid-load, with RUN cleared and CNT_CLR the last write crossed
      set_ctrl(CNT_CLR);
      make_crossings_odd(CNT_CLR);
      halt_engine(ctrl);
      queue_image(0, 1'b1);
      while (wld_tail - wld_head > image_words / 2)
        @(posedge core_clk);
      leftover = wld_tail - wld_head;
      core_reset_assert;
      $display("core reset mid-load with %0d image words not taken", leftover);
      reg_expect(ADDR_CTRL, 8'h0f, CNT_CLR, "CTRL read during core reset (old copy)");
      queue_image(image_words - leftover, 1'b0);
      @(posedge ring_clk);
      #7.0;
      core_reset_release;
      check_first_transfers(8, 1'b0, 1'b1);
      wait_weights_taken(4 * image_words + 200);
      reg_poll(ADDR_CTRL, 8'h0f, 8'h00, 40, "CTRL after the core reset");
      reg_poll(ADDR_STATUS, 8'h7f, 8'h00, 40, "STATUS after words without a marker");

      load_image(0, 0);
      set_ctrl(RUN);
      run_frame(1);
      wait_quiet(100);
      check_counters(LOADED, 1, "after the load that followed the reset");

      // two-cycle resets while the engine reads the header and descriptors
      for (delay = 0; delay < 16; delay = delay + 3) begin
        halt_engine(ctrl);
        queue_image(0, 1'b1);
        wait_weights_taken(4 * image_words + 200);
        repeat (delay) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        #(2.0 * period_ns);
        core_rst_n = 1'b1;
        crossings = 0;
        load_image(0, 0);
        set_ctrl(RUN);
        run_frame(delay);
        wait_quiet(50);
        check_counters(LOADED, 1, "after a reset during the descriptor reads");
      end
    end
  endtask

  // ring reset alone, during a frame
  task test_reset_ring;
    reg [7:0] value;
    reg [7:0] expected;
    reg       dropped;
    integer   shot;
    begin
      load_case("smoke");
      start_run;

      // A write that meets a core reset is dropped. Where that sets WDROP,
      // a ring reset clears it.
      core_reset_assert;
      ring.write(ADDR_CTRL, RUN);
      core_reset_release;
      reg_read(ADDR_STATUS, value);
      @(negedge ring_clk);
      #1.0;
      ring_rst_n = 1'b0;
      repeat (3) @(posedge ring_clk);
      #1.0;
      ring_rst_n = 1'b1;
      repeat (4) @(posedge ring_clk);
      reg_expect(ADDR_STATUS, WDROP, 8'h00, "STATUS.WDROP after a ring reset");
      if (value[6])
        $display("WDROP, set by a write during a core reset, was cleared by a ring reset");
      else
        $display("a write during a core reset left WDROP clear");
      crossings = 0;

      load_image(0, 0);
      set_ctrl(RUN);
      run_frame(1);

      // the next frame waits on res_ready across the ring resets
      ready_mode = READY_NEVER;
      expect_frame(0);
      queue_frame(0, -1);
      while (pix_head == 0)
        @(posedge core_clk);
      repeat (50) @(posedge core_clk);

      // Two writes three cycles apart: the second is applied, or it is
      // dropped and sets WDROP.
      ring.packet(8'h40, ADDR_CTRL, RUN | ECC_INJ1, 1'b1);
      ring.packet(8'h40, ADDR_CTRL, RUN, 1'b1);
      ring.idle;
      ring.settle;
      reg_read(ADDR_STATUS, value);
      dropped = value[6];
      expected = dropped ? RUN | ECC_INJ1 : RUN;
      reg_poll(ADDR_CTRL, 8'h0f, expected, 40, "CTRL after writes three cycles apart");
      if (dropped)
        $display("a write three cycles after another was dropped and set WDROP");
      else
        $display("a write three cycles after another was applied");
      crossings = crossings + (dropped ? 1 : 2);
      make_crossings_odd(expected);

      // ring reset with a read packet half inside the node
      ring.send_byte(8'h00, 1'b1, 8'h80, 1'b0);
      ring.send_byte(ADDR_ID, 1'b1, ADDR_ID, 1'b0);
      @(negedge ring_clk);
      #1.0;
      ring_rst_n = 1'b0;
      ring.cut;
      repeat (3) @(posedge ring_clk);
      #1.0;
      ring_rst_n = 1'b1;

      // quiet period: a packet on edges one to three is not taken, the
      // packet right after it is
      ring.packet(8'h00, ADDR_CONFIG, 8'h5a, 1'b0);
      ring.read_seen = 1'b0;
      ring.packet(8'h00, ADDR_ID, 8'h5a, 1'b1);
      ring.idle;
      ring.settle;
      if (!ring.read_seen)
        fail("a read that started on the fourth edge after ring_rst_n rose, right after a packet in the quiet period, was not handled");
      else if (ring.read_value != 8'h52)
        fail($sformatf("a read that started on the fourth edge after ring_rst_n rose returned 0x%02h", ring.read_value));

      reg_expect(ADDR_STATUS, WDROP, 8'h00, "STATUS.WDROP after the ring reset");
      reg_poll(ADDR_CTRL, 8'h0f, expected, 40, "CTRL kept by the core through a ring reset");
      repeat (3) reg_expect(ADDR_CTRL, 8'h0f, expected, "CTRL some time after the ring reset");
      reg_poll(ADDR_STATUS, LOADED | BUSY, LOADED | BUSY, 40, "STATUS of the core after the ring reset");
      reg_poll(ADDR_FRAMES, 8'hff, 8'd1, 40, "FRAMES of the core after the ring reset");
      crossings = 0;

      // A write in flight at the ring reset is applied or dropped, never
      // replayed.
      set_ctrl(RUN);
      ring.packet(8'h40, ADDR_CTRL, RUN | ECC_INJ1, 1'b1);
      @(negedge ring_clk);
      #1.0;
      ring_rst_n = 1'b0;
      ring.cut;
      repeat (3) @(posedge ring_clk);
      #1.0;
      ring_rst_n = 1'b1;
      repeat (4) @(posedge ring_clk);
      reg_read(ADDR_CTRL, value);
      repeat (40) begin
        if (value[3:0] == 4'h0)
          reg_read(ADDR_CTRL, value);
      end
      if ((value & 8'h0f) != RUN && (value & 8'h0f) != (RUN | ECC_INJ1))
        fail($sformatf("CTRL reads 0x%02h after a write in flight met a ring reset", value));
      else if ((value & 8'h0f) == RUN)
        $display("a write in flight at a ring reset was dropped");
      else
        $display("a write in flight at a ring reset was applied");
      repeat (3) reg_expect(ADDR_CTRL, 8'h0f, value & 8'h0f, "CTRL stays after a write in flight met a ring reset");
      crossings = 0;

      // shortest ring resets at several core_clk phases, each after an odd
      // number of writes
      for (shot = 0; shot < 4; shot = shot + 1) begin
        set_ctrl(RUN);
        make_crossings_odd(RUN);
        @(posedge ring_clk);
        #(1.0 + 0.29 * shot);
        ring_rst_n = 1'b0;
        #20.0;
        ring_rst_n = 1'b1;

        // the read starts on the fourth edge after the rise
        repeat (3) @(posedge ring_clk);
        check_identity;
        reg_poll(ADDR_CTRL, 8'h0f, RUN, 40, "CTRL after a short ring reset");
        repeat (2) reg_expect(ADDR_CTRL, 8'h0f, RUN, "CTRL some time after a short ring reset");
        crossings = 0;
      end

      // the frame goes on
      ready_mode = READY_ALWAYS;
      wait_results(frame_limit(1));
      run_frame(1);
      wait_quiet(100);
      check_counters(LOADED, 3, "after frames across ring resets");
    end
  endtask

  // two-cycle core resets at several ring_clk phases
  task test_reset_short;
    reg [7:0] value;
    reg [7:0] next_value;
    reg [7:0] old_value;
    integer   shot;
    integer   count;
    integer   steady;
    reg       in_flight;
    real      phase;
    begin
      load_case("smoke");
      start_run;
      load_image(0, 0);

      for (shot = 0; shot < 10; shot = shot + 1) begin
        // the last crossed write is CNT_CLR, an odd count
        old_value = CNT_CLR;
        set_ctrl(old_value);
        make_crossings_odd(old_value);
        in_flight = shot[0];

        // A write whose last byte is taken just before the reset is either
        // dropped or applied, and nothing else. Both reset edges fall on
        // core_clk falling edges, at a ring_clk phase that moves by about a
        // tenth of the period each time.
        if (in_flight)
          ring.packet(8'h40, ADDR_CTRL, RUN, 1'b1);
        @(posedge ring_clk);
        fork
          if (in_flight)
            ring.idle;
          begin
            #(0.93 * shot);
            @(negedge core_clk);
            core_rst_n = 1'b0;
            phase = $realtime - ring.last_edge_time;
            #(2.0 * period_ns);
            core_rst_n = 1'b1;
          end
        join
        crossings = 0;

        // Old copies are read until the core sends its reset values. Then
        // CTRL settles, and the old write never comes back.
        reg_poll(ADDR_STATUS, LOADED, 8'h00, 60, "STATUS.LOADED after a two-cycle core reset");
        count = 0;
        steady = 0;
        reg_read(ADDR_CTRL, value);
        while (steady < 4 && count < 60) begin
          reg_read(ADDR_CTRL, next_value);
          steady = next_value == value ? steady + 1 : 0;
          value = next_value;
          count = count + 1;
        end
        if (steady < 4)
          fail("CTRL does not settle after a two-cycle core reset");
        if (value[3:0] != 4'h0 && !(in_flight && value[3:0] == RUN[3:0]))
          fail($sformatf("CTRL reads 0x%02h after a two-cycle core reset at %0.2f ns past a ring_clk edge (write in flight %0d)",
                         value, phase, in_flight));
        else if (in_flight)
          $display("two-cycle core reset at %0.2f ns past a ring_clk edge: the write in flight was %s",
                   phase, value[3:0] == RUN[3:0] ? "applied" : "dropped");
        else
          $display("two-cycle core reset at %0.2f ns past a ring_clk edge", phase);
        if (!in_flight)
          reg_expect(ADDR_STATUS, WDROP, 8'h00, "STATUS.WDROP after a two-cycle core reset");
        run_on = value[0];

        // a new write lands
        load_image(0, 0);
        set_ctrl(CNT_CLR | RUN);
      end

      set_ctrl(RUN);
      run_frame(0);
      wait_quiet(100);
      check_counters(LOADED, 1, "after the two-cycle resets");
    end
  endtask

  // watchdog
  real watchdog_ns;

  initial begin
    #1.0;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    stop($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    errors = 0;
    reported = 0;
    watchdog_ns = 0.0;
    noise = 32'h2545f491;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    pix_data = 64'h0;
    pix_first = 1'b0;
    pix_valid = 1'b0;
    wld_data = 32'h0;
    wld_first = 1'b0;
    wld_valid = 1'b0;
    res_ready = 1'b0;
    test_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = 8'h00;
    mbist_mode = 1'b0;
    mbist_start = 1'b0;
    pix_head = 0;
    pix_tail = 0;
    wld_head = 0;
    wld_tail = 0;
    pix_gaps = 1'b0;
    ready_mode = READY_ALWAYS;
    ready_hold = 0;
    core_cycle = 0;
    res_next = 0;
    res_end = 0;
    res_ignored = 0;
    res_ignore = 1'b0;
    mismatches = 0;
    in_frame = 1'b0;
    frame_start_cycle = 0;
    measure_first = -1;
    measure_last = -1;
    core_reset_seen = 1'b0;
    release_cycle = 0;
    first_pix_after_release = 0;
    first_wld_after_release = 0;
    run_on = 1'b0;
    crossings = 0;

    // Both resets fall at the start, so the asynchronous clears act.
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    $display("test %s", test_name);

    if (test_name == "smoke") begin
      watchdog_ns = 100000.0;
      test_smoke;
    end
    else if (test_name == "power_virus") begin
      watchdog_ns = 200000.0;
      test_workload("power_virus", "lane_rate_pct");
    end
    else if (test_name == "sparse_fill") begin
      watchdog_ns = 200000.0;
      test_workload("sparse_fill", "sparse_lane_rate_pct");
    end
    else if (test_name == "narrow") begin
      watchdog_ns = 400000.0;
      test_case("narrow", READY_LONG, 1'b1);
    end
    else if (test_name == "order") begin
      watchdog_ns = 100000.0;
      test_order;
    end
    else if (test_name == "saturate") begin
      watchdog_ns = 100000.0;
      test_case("saturate", READY_RANDOM, 1'b1);
    end
    else if (test_name == "long_codes") begin
      watchdog_ns = 100000.0;
      test_case("long_codes", READY_RANDOM, 1'b1);
    end
    else if (test_name == "ecc") begin
      watchdog_ns = 200000.0;
      test_ecc;
    end
    else if (test_name == "mbist") begin
      watchdog_ns = 600000.0;
      test_mbist;
    end
    else if (test_name == "reset_core") begin
      watchdog_ns = 200000.0;
      test_reset_core;
    end
    else if (test_name == "reset_ring") begin
      watchdog_ns = 200000.0;
      test_reset_ring;
    end
    else if (test_name == "reset_short") begin
      watchdog_ns = 300000.0;
      test_reset_short;
    end
    else
      stop({"unknown test ", test_name});

    if (mismatches > 0)
      $display("%0d result words differed", mismatches);
    finish_run;
  end

endmodule
