// Feature rows: the four row banks with the pixel writer, the read and align
// stage, the broadcast repeaters and the write buffer.
// Pixels are numbered at the port by row, channel and word, so each word's bank
// and address follow from a running index into its row slot. Words to be written
// wait in the pixel queue or the write buffer until their bank is not read, and
// pixels go first. Reads take the word of the step and, for a side kernel
// column, its neighbour from the other bank of the pair, then shift in the one
// pixel that crosses the word edge.
module npu_frow #(
  parameter LANES = 4,
  parameter WB_DEPTH = 2,
  parameter WB_BITS = 1,
  parameter PIX_DEPTH = 4,
  parameter PIX_BITS = 2
) (
  input                     clk,
  input                     rst_n,

  // pixel port
  input              [63:0] pix_data,
  input                     pix_first,
  input                     pix_valid,
  output                    pix_ready,

  // frame set-up from the sequencer
  input                     loaded,
  input                     reading,
  input                     run,
  input              [10:0] pix_allow,
  input               [7:0] pix_row_words,
  input               [9:0] rows_m1,
  input                     pix_k3,
  input                     pix_pair,
  input               [7:0] pix_base,
  input                     frame_end,
  output reg                frame_start,
  output reg                frame_err,
  output reg                pix_row_done,
  output reg                skip,
  output                    busy,

  // read request, registered here as the address stage
  input                     rd_even_en,
  input                     rd_odd_en,
  input                     rd_pair,
  input               [7:0] rd_even_addr,
  input               [7:0] rd_odd_addr,
  input               [1:0] rd_mode,
  input                     rd_centre_odd,
  input                     rd_zero,
  input                     rd_edge_zero,
  output reg         [63:0] act_north,
  output reg         [63:0] act_south,

  // write-backs from the lanes
  input                     wb_push,
  input                     wb_pair,
  input               [7:0] wb_base,
  input               [8:0] wb_index,
  input               [3:0] wb_stride,
  input                     wb_row_last,
  input               [2:0] wb_layer,
  input    [64*LANES-1:0]   wb_data,
  output reg                wb_free,
  output reg                wb_row_done,
  output reg          [2:0] wb_row_layer,

  // memory BIST
  input                     bist_sel,
  input                     bist_en,
  input                     bist_we,
  input              [10:0] bist_addr,
  input                     bist_data,
  input                     bist_cmp,
  input                     bist_exp,
  output              [3:0] bist_err
);

  localparam IDLE = 2'd0;
  localparam PIXELS = 2'd1;
  localparam TAIL = 2'd2;

  // ---------------------------------------------------------------------------
  // Pixel port

  reg  [1:0] state;
  reg  [6:0] word;
  reg  [9:0] row;
  reg  [1:0] slot;
  reg  [8:0] slot_base;
  reg  [8:0] index;
  reg        ready_q;

  wire       take = pix_valid && ready_q;
  wire       accept_ok = (state == PIXELS) || (state == IDLE && pix_first && loaded && run);
  wire       accept = take && accept_ok;

  // position after this word
  wire       word_end = ({1'b0, word} == pix_row_words - 8'd1);
  wire       slot_end = (slot == (pix_k3 ? 2'd3 : 2'd1));
  wire [6:0] word_next = word_end ? 7'd0 : word + 7'd1;
  wire [9:0] row_next = row + {9'd0, word_end};
  wire [1:0] slot_next = (word_end && slot_end) ? 2'd0 : slot + {1'b0, word_end};
  wire [8:0] slot_base_step = slot_end ? 9'd0 : slot_base + {1'b0, pix_row_words};
  wire [8:0] slot_base_next = word_end ? slot_base_step : slot_base;
  wire [8:0] index_next = word_end ? slot_base_step : index + 9'd1;
  wire [1:0] state_next = (word_end && row == rows_m1) ? TAIL : PIXELS;

  // room for one more word in the queue
  reg  [PIX_BITS:0] pix_count;
  reg               in_valid;
  wire              pix_pop;
  wire [PIX_BITS:0] pix_count_next = pix_count + {{PIX_BITS{1'b0}}, in_valid} - {{PIX_BITS{1'b0}}, pix_pop};
  wire              room_stay = (pix_count_next <= PIX_DEPTH - 1);
  wire              room_take = (pix_count_next <= PIX_DEPTH - 2);

  // Between an image's last word and the end of the descriptor reads the
  // port waits rather than drop a frame's first word.
  wire ready_stay = (state == IDLE && !reading) ||
                    (state == PIXELS && run && (word != 7'd0 || {1'b0, row} < pix_allow));
  wire ready_advance = (state_next == PIXELS) && run && (word_next != 7'd0 || {1'b0, row_next} < pix_allow);
  wire ready_next = frame_end ? room_stay && !reading :
                    !take     ? room_stay && ready_stay :
                    accept_ok ? room_take && ready_advance :
                                room_take && !reading;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      word <= 7'd0;
      row <= 10'd0;
      slot <= 2'd0;
      slot_base <= 9'd0;
      index <= 9'd0;
      ready_q <= 1'b0;
      frame_start <= 1'b0;
      frame_err <= 1'b0;
    end
    else begin
      ready_q <= ready_next;
      frame_start <= take && state == IDLE && accept_ok;
      frame_err <= take && state == PIXELS && pix_first;
      if (frame_end) begin
        state <= IDLE;
        word <= 7'd0;
        row <= 10'd0;
        slot <= 2'd0;
        slot_base <= 9'd0;
        index <= 9'd0;
      end
      else if (accept) begin
        state <= state_next;
        word <= word_next;
        row <= row_next;
        slot <= slot_next;
        slot_base <= slot_base_next;
        index <= index_next;
      end
    end
  end

  assign pix_ready = ready_q && rst_n;
  assign busy = (state != IDLE);

  // Input register. It loads in every cycle, so pix_valid only reaches the
  // handshake flops; in_valid marks a word that was taken.
  reg [63:0] in_data;
  reg  [8:0] in_index;
  reg        in_row_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= 64'd0;
      in_index <= 9'd0;
      in_row_last <= 1'b0;
    end
    else begin
      in_valid <= accept;
      in_data <= pix_data;
      in_index <= index;
      in_row_last <= word_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel queue
  //
  // Entry 0 is always the head, so the bank write path starts at a register.

  wire [7:0] in_addr = pix_base + in_index[8:1];
  wire [PIX_BITS:0] pix_slot = pix_count - {{PIX_BITS{1'b0}}, pix_pop};

  reg [2:0] pix_wait;

  // one empty entry above the top, shifted in on a pop
  wire [64*PIX_DEPTH+63:0] pix_entry_data;
  wire  [8*PIX_DEPTH+7:0] pix_entry_addr;
  wire      [PIX_DEPTH:0] pix_entry_odd;
  wire      [PIX_DEPTH:0] pix_entry_last;

  assign pix_entry_data[64*PIX_DEPTH +: 64] = 64'd0;
  assign pix_entry_addr[8*PIX_DEPTH +: 8] = 8'd0;
  assign pix_entry_odd[PIX_DEPTH] = 1'b0;
  assign pix_entry_last[PIX_DEPTH] = 1'b0;

  genvar entry;
  generate
    for (entry = 0; entry < PIX_DEPTH; entry = entry + 1) begin : g_pix
      reg [63:0] data;
      reg  [7:0] addr;
      reg        odd;
      reg        last;

      wire fill = in_valid && pix_slot == entry;

      always @(posedge clk) begin
        if (!rst_n) begin
          data <= 64'd0;
          addr <= 8'd0;
          odd <= 1'b0;
          last <= 1'b0;
        end
        else if (fill) begin
          data <= in_data;
          addr <= in_addr;
          odd <= in_index[0];
          last <= in_row_last;
        end
        else if (pix_pop) begin
          data <= pix_entry_data[64*entry+64 +: 64];
          addr <= pix_entry_addr[8*entry+8 +: 8];
          odd <= pix_entry_odd[entry+1];
          last <= pix_entry_last[entry+1];
        end
      end

      assign pix_entry_data[64*entry +: 64] = data;
      assign pix_entry_addr[8*entry +: 8] = addr;
      assign pix_entry_odd[entry] = odd;
      assign pix_entry_last[entry] = last;
    end
  endgenerate

  wire        pix_head = (pix_count != {(PIX_BITS+1){1'b0}});
  wire [63:0] pix_head_data = pix_entry_data[63:0];
  wire  [7:0] pix_head_addr = pix_entry_addr[7:0];
  wire  [1:0] pix_head_bank = {pix_pair, pix_entry_odd[0]};

  // ---------------------------------------------------------------------------
  // Address stage and bank schedule

  reg       r0_even_en;
  reg       r0_odd_en;
  reg       r0_pair;
  reg [7:0] r0_even_addr;
  reg [7:0] r0_odd_addr;
  reg [1:0] r0_mode;
  reg       r0_centre_odd;
  reg       r0_zero;
  reg       r0_edge_zero;

  always @(posedge clk) begin
    if (!rst_n) begin
      r0_even_en <= 1'b0;
      r0_odd_en <= 1'b0;
      r0_pair <= 1'b0;
      r0_even_addr <= 8'd0;
      r0_odd_addr <= 8'd0;
      r0_mode <= 2'd0;
      r0_centre_odd <= 1'b0;
      r0_zero <= 1'b0;
      r0_edge_zero <= 1'b0;
    end
    else begin
      r0_even_en <= rd_even_en;
      r0_odd_en <= rd_odd_en;
      r0_pair <= rd_pair;
      r0_even_addr <= rd_even_addr;
      r0_odd_addr <= rd_odd_addr;
      r0_mode <= rd_mode;
      r0_centre_odd <= rd_centre_odd;
      r0_zero <= rd_zero;
      r0_edge_zero <= rd_edge_zero;
    end
  end

  wire [3:0] bank_read;
  assign bank_read[0] = r0_even_en && !r0_pair;
  assign bank_read[1] = r0_odd_en && !r0_pair;
  assign bank_read[2] = r0_even_en && r0_pair;
  assign bank_read[3] = r0_odd_en && r0_pair;

  // pixel write goes first
  wire pix_write = pix_head && !bank_read[pix_head_bank];
  assign pix_pop = pix_write;

  always @(posedge clk) begin
    if (!rst_n) begin
      pix_count <= {(PIX_BITS+1){1'b0}};
      pix_wait <= 3'd0;
      skip <= 1'b0;
      pix_row_done <= 1'b0;
    end
    else begin
      pix_count <= pix_count_next;
      pix_wait <= pix_write ? 3'd0 :
                  (pix_head && pix_wait != 3'd4) ? pix_wait + 3'd1 :
                                                   pix_wait;
      // one skipped issue per word that has waited four cycles
      skip <= pix_head && !pix_write && pix_wait == 3'd3;
      pix_row_done <= pix_write && pix_entry_last[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Write buffer

  reg [WB_BITS-1:0] wb_wr_ptr;
  reg [WB_BITS-1:0] wb_rd_ptr;

  wire  [8*LANES*WB_DEPTH-1:0] wb_entry_addr;
  wire    [LANES*WB_DEPTH-1:0] wb_entry_odd;
  wire    [LANES*WB_DEPTH-1:0] wb_entry_pending;
  wire          [WB_DEPTH-1:0] wb_entry_full;
  wire          [WB_DEPTH-1:0] wb_entry_pair;
  wire          [WB_DEPTH-1:0] wb_entry_last;
  wire        [3*WB_DEPTH-1:0] wb_entry_layer;

  // lane destinations: index of lane i is wb_index + i * G
  wire [8*LANES-1:0] push_addr;
  wire   [LANES-1:0] push_odd;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_dest
      wire [8:0] lane_index = wb_index + lane * wb_stride;
      assign push_addr[8*lane +: 8] = wb_base + lane_index[8:1];
      assign push_odd[lane] = lane_index[0];
    end
  endgenerate

  // lowest lane of a mask, with a found bit on top
  // lowest set bit of a mask, with a found flag on top
  function [3:0] lowest;
    input [7:0] mask;
    integer scan;
    begin
      lowest = 4'd0;
      for (scan = 7; scan >= 0; scan = scan - 1) begin
        if (mask[scan])
          lowest = {1'b1, scan[2:0]};
      end
    end
  endfunction

  // head entry: at most one word into each bank of its pair
  wire [4*WB_DEPTH-1:0] wb_entry_even_pick;
  wire [4*WB_DEPTH-1:0] wb_entry_odd_pick;

  wire       head_full = wb_entry_full[wb_rd_ptr];
  wire       head_pair = wb_entry_pair[wb_rd_ptr];
  wire [3:0] even_pick = wb_entry_even_pick[4*wb_rd_ptr +: 4];
  wire [3:0] odd_pick = wb_entry_odd_pick[4*wb_rd_ptr +: 4];
  wire [1:0] drain_found = {odd_pick[3], even_pick[3]};
  wire [2:0] drain_lane_even = even_pick[2:0];
  wire [2:0] drain_lane_odd = odd_pick[2:0];
  wire [LANES-1:0] head_pending = wb_entry_pending[LANES*wb_rd_ptr +: LANES];

  wire [1:0] head_bank_even = {head_pair, 1'b0};
  wire [1:0] head_bank_odd = {head_pair, 1'b1};
  // A bank that the pixel head wants is left to it even while a read holds
  // it off, so the write data select never waits for the read check.
  wire       pix_on_even = pix_head && pix_head_bank == head_bank_even;
  wire       pix_on_odd = pix_head && pix_head_bank == head_bank_odd;
  wire       drain_even = head_full && drain_found[0] && !bank_read[head_bank_even] && !pix_on_even;
  wire       drain_odd = head_full && drain_found[1] && !bank_read[head_bank_odd] && !pix_on_odd;

  wire [LANES-1:0] drained;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_drained
      assign drained[lane] = (drain_even && drain_lane_even == lane) || (drain_odd && drain_lane_odd == lane);
    end
  endgenerate

  wire head_done = head_full && ((head_pending & ~drained) == {LANES{1'b0}});

  // each entry offers its picked words, and the head pointer selects last
  wire [64*WB_DEPTH-1:0] wb_entry_even_data;
  wire [64*WB_DEPTH-1:0] wb_entry_odd_data;
  wire  [8*WB_DEPTH-1:0] wb_entry_even_addr;
  wire  [8*WB_DEPTH-1:0] wb_entry_odd_addr;

  wire [63:0] drain_data_even = wb_entry_even_data[64*wb_rd_ptr +: 64];
  wire [63:0] drain_data_odd = wb_entry_odd_data[64*wb_rd_ptr +: 64];
  wire  [7:0] drain_addr_even = wb_entry_even_addr[8*wb_rd_ptr +: 8];
  wire  [7:0] drain_addr_odd = wb_entry_odd_addr[8*wb_rd_ptr +: 8];

  generate
    for (entry = 0; entry < WB_DEPTH; entry = entry + 1) begin : g_wb
      reg [64*LANES-1:0] data;
      reg  [8*LANES-1:0] addr;
      reg    [LANES-1:0] odd;
      reg    [LANES-1:0] pending;
      reg                full;
      reg                pair;
      reg                last;
      reg          [2:0] layer;

      wire write_here = wb_push && wb_wr_ptr == entry;
      wire head_here = wb_rd_ptr == entry;

      always @(posedge clk) begin
        if (!rst_n) begin
          data <= {64*LANES{1'b0}};
          addr <= {8*LANES{1'b0}};
          odd <= {LANES{1'b0}};
          pending <= {LANES{1'b0}};
          full <= 1'b0;
          pair <= 1'b0;
          last <= 1'b0;
          layer <= 3'd0;
        end
        else if (write_here) begin
          data <= wb_data;
          addr <= push_addr;
          odd <= push_odd;
          pending <= {LANES{1'b1}};
          full <= 1'b1;
          pair <= wb_pair;
          last <= wb_row_last;
          layer <= wb_layer;
        end
        else if (head_here) begin
          pending <= pending & ~drained;
          if (head_done)
            full <= 1'b0;
        end
      end

      assign wb_entry_addr[8*LANES*entry +: 8*LANES] = addr;
      assign wb_entry_odd[LANES*entry +: LANES] = odd;
      assign wb_entry_pending[LANES*entry +: LANES] = pending;
      assign wb_entry_full[entry] = full;
      assign wb_entry_pair[entry] = pair;
      assign wb_entry_last[entry] = last;
      assign wb_entry_layer[3*entry +: 3] = layer;

      wire [3:0] even_lane = lowest({{(8-LANES){1'b0}}, pending & ~odd});
      wire [3:0] odd_lane = lowest({{(8-LANES){1'b0}}, pending & odd});

      assign wb_entry_even_pick[4*entry +: 4] = even_lane;
      assign wb_entry_odd_pick[4*entry +: 4] = odd_lane;
      assign wb_entry_even_data[64*entry +: 64] = data[64*even_lane[2:0] +: 64];
      assign wb_entry_odd_data[64*entry +: 64] = data[64*odd_lane[2:0] +: 64];
      assign wb_entry_even_addr[8*entry +: 8] = addr[8*even_lane[2:0] +: 8];
      assign wb_entry_odd_addr[8*entry +: 8] = addr[8*odd_lane[2:0] +: 8];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      wb_wr_ptr <= {WB_BITS{1'b0}};
      wb_rd_ptr <= {WB_BITS{1'b0}};
      wb_free <= 1'b0;
      wb_row_done <= 1'b0;
      wb_row_layer <= 3'd0;
    end
    else begin
      if (wb_push)
        wb_wr_ptr <= (wb_wr_ptr == WB_DEPTH - 1) ? {WB_BITS{1'b0}} : wb_wr_ptr + 1'b1;
      if (head_done)
        wb_rd_ptr <= (wb_rd_ptr == WB_DEPTH - 1) ? {WB_BITS{1'b0}} : wb_rd_ptr + 1'b1;
      wb_free <= head_done;
      wb_row_done <= head_done && wb_entry_last[wb_rd_ptr];
      wb_row_layer <= wb_entry_layer[3*wb_rd_ptr +: 3];
    end
  end

  // ---------------------------------------------------------------------------
  // Banks

  wire [255:0] bank_rdata;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire       odd_bank = (bank % 2) == 1;
      wire       read = bank_read[bank];
      wire       pix_wants = pix_head && pix_head_bank == bank;
      wire       pix_here = pix_wants && !read;
      wire       drain_here = (head_pair == (bank / 2)) && (odd_bank ? drain_odd : drain_even);
      wire [7:0] read_addr = odd_bank ? r0_odd_addr : r0_even_addr;
      wire [7:0] drain_addr = odd_bank ? drain_addr_odd : drain_addr_even;
      wire [63:0] drain_data = odd_bank ? drain_data_odd : drain_data_even;

      npu_sram_fr u_bank (
        .clk       (clk),
        .rst_n     (rst_n),
        .ce        (read || pix_here || drain_here),
        .we        (!read && (pix_here || drain_here)),
        .addr      (read ? read_addr : pix_wants ? pix_head_addr : drain_addr),
        .wdata     (pix_wants ? pix_head_data : drain_data),
        .rdata     (bank_rdata[64*bank +: 64]),
        .bist_sel  (bist_sel),
        .bist_en   (bist_en),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .bist_cmp  (bist_cmp),
        .bist_exp  (bist_exp),
        .bist_err  (bist_err[bank])
      );
    end
  endgenerate

  // A word is read only once every write to it has left the buffers, or the
  // read would return the slot's previous row.
  integer check;

  always @(posedge clk) begin
    if (rst_n) begin
      for (check = 0; check < PIX_DEPTH; check = check + 1) begin
        if (pix_count > check)
          assert (!(bank_read[{pix_pair, pix_entry_odd[check]}] &&
                    (pix_entry_odd[check] ? r0_odd_addr : r0_even_addr) == pix_entry_addr[8*check +: 8]));
      end
      for (check = 0; check < LANES * WB_DEPTH; check = check + 1) begin
        if (wb_entry_pending[check])
          assert (!(bank_read[{wb_entry_pair[check / LANES], wb_entry_odd[check]}] &&
                    (wb_entry_odd[check] ? r0_odd_addr : r0_even_addr) == wb_entry_addr[8*check +: 8]));
      end
      if (wb_push)
        assert (!wb_entry_full[wb_wr_ptr]);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data, align and zero padding

  reg       r1_pair;
  reg [1:0] r1_mode;
  reg       r1_centre_odd;
  reg       r1_zero;
  reg       r1_edge_zero;

  always @(posedge clk) begin
    if (!rst_n) begin
      r1_pair <= 1'b0;
      r1_mode <= 2'd0;
      r1_centre_odd <= 1'b0;
      r1_zero <= 1'b0;
      r1_edge_zero <= 1'b0;
    end
    else begin
      r1_pair <= r0_pair;
      r1_mode <= r0_mode;
      r1_centre_odd <= r0_centre_odd;
      r1_zero <= r0_zero;
      r1_edge_zero <= r0_edge_zero;
    end
  end

  wire [63:0] even_word = r1_pair ? bank_rdata[191:128] : bank_rdata[63:0];
  wire [63:0] odd_word = r1_pair ? bank_rdata[255:192] : bank_rdata[127:64];
  wire [63:0] centre = r1_centre_odd ? odd_word : even_word;
  wire [63:0] neighbour = r1_edge_zero ? 64'd0 : r1_centre_odd ? even_word : odd_word;
  wire [63:0] aligned = r1_zero           ? 64'd0 :
                        (r1_mode == 2'd0) ? {centre[55:0], neighbour[63:56]} :
                        (r1_mode == 2'd2) ? {neighbour[7:0], centre[63:8]} :
                                            centre;

  reg [63:0] align_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      align_q <= 64'd0;
      act_north <= 64'd0;
      act_south <= 64'd0;
    end
    else begin
      align_q <= aligned;
      act_north <= align_q;
      act_south <= align_q;
    end
  end

endmodule
