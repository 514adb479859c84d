// Sequencer: reads the layer descriptors, schedules output rows over the fused
// layers and issues one step per cycle. A unit (one output row of one channel
// group) is chosen while the unit before it starts to issue, so the decoders
// expand it into the other half of the decoded-weight buffers meanwhile. The
// half also tags the unit's context, which the address and write-back stages
// read until the unit's last result has left the lanes. Each step takes its
// position from lane 0's buffer entry and turns it into a feature-row address.
module npu_seq #(
  parameter LANES = 4,
  parameter WB_DEPTH = 2,
  parameter RB_DEPTH = 2
) (
  input                  clk,
  input                  rst_n,

  // image and descriptor reads
  input                  image_loaded,
  output                 desc_req,
  output          [11:0] desc_addr,
  input                  desc_gnt,
  input                  desc_rvalid,
  input           [31:0] desc_rdata,

  // decoders
  output reg             dec_start,
  output reg      [11:0] dec_table,
  output reg             dec_k3,
  output reg       [6:0] dec_group,
  output reg             dec_half,
  input      [LANES-1:0] dec_busy,
  input            [7:0] dec_nnz,

  // decoded-weight buffers, lane 0's data
  output                 dwb_ren,
  output           [6:0] dwb_raddr,
  input           [63:0] dwb_rdata,

  // lanes
  output           [1:0] lane_sel,
  output                 lane_bias_load,
  output                 lane_bias_tag,
  output                 lane_valid,
  output                 lane_first,
  output                 lane_tag,
  output reg       [4:0] lane_shift,
  output reg             lane_relu,
  output                 lane_clk_en,

  // feature rows: frame and pixels
  output reg             frow_loaded,
  output                 frow_reading,
  output reg      [10:0] pix_allow,
  output reg       [7:0] pix_row_words,
  output           [9:0] rows_m1,
  output                 pix_k3,
  output                 pix_pair,
  output           [7:0] pix_base,
  output reg             frame_end,
  input                  frame_start,
  input                  pix_row_done,
  input                  skip,
  input                  frow_busy,

  // feature rows: read request of the address stage
  output                 rd_even_en,
  output                 rd_odd_en,
  output                 rd_pair,
  output           [7:0] rd_even_addr,
  output           [7:0] rd_odd_addr,
  output           [1:0] rd_mode,
  output                 rd_centre_odd,
  output                 rd_zero,
  output                 rd_edge_zero,

  // feature rows: write-backs
  output                 wb_push,
  output reg             wb_pair,
  output reg       [7:0] wb_base,
  output reg       [8:0] wb_index,
  output           [3:0] wb_stride,
  output reg             wb_row_last,
  output reg       [2:0] wb_layer,
  input                  wb_free,
  input                  wb_row_done,
  input            [2:0] wb_row_layer,

  // result buffer
  output                 rb_push,
  output reg             rb_first,
  input                  rb_free,

  // status
  output                 engine_busy,
  output                 ev_frame_done
);

  // ---------------------------------------------------------------------------
  // Header and descriptors

  reg        cfg_valid;
  reg        cfg_reading;
  reg        cfg_sized;
  reg  [4:0] cfg_words;
  reg  [4:0] cfg_requested;
  reg  [4:0] cfg_received;
  reg  [4:0] cfg_pending;
  reg  [2:0] layers_m1;
  reg  [2:0] g_m1;
  reg  [9:0] h_m1;
  reg  [3:0] c0_m1;

  wire cfg_accept = desc_req && desc_gnt;
  wire cfg_take = desc_rvalid && cfg_reading;
  wire cfg_begin = image_loaded && !cfg_valid && !cfg_reading && cfg_pending == 5'd0;

  assign desc_req = cfg_reading && (cfg_requested < cfg_words);
  assign desc_addr = {7'd0, cfg_requested};

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_reading <= 1'b0;
      cfg_sized <= 1'b0;
      cfg_words <= 5'd2;
      cfg_requested <= 5'd0;
      cfg_received <= 5'd0;
      cfg_pending <= 5'd0;
      layers_m1 <= 3'd0;
      g_m1 <= 3'd0;
      h_m1 <= 10'd0;
      c0_m1 <= 4'd0;
    end
    else begin
      cfg_pending <= cfg_pending + {4'd0, cfg_accept} - {4'd0, desc_rvalid};
      if (!image_loaded) begin
        cfg_valid <= 1'b0;
        cfg_reading <= 1'b0;
      end
      else if (cfg_begin) begin
        cfg_reading <= 1'b1;
        cfg_sized <= 1'b0;
        cfg_words <= 5'd2;
        cfg_requested <= 5'd0;
        cfg_received <= 5'd0;
      end
      else if (cfg_reading) begin
        if (cfg_accept)
          cfg_requested <= cfg_requested + 5'd1;
        if (cfg_take) begin
          cfg_received <= cfg_received + 5'd1;
          if (cfg_received == 5'd0) begin
            layers_m1 <= desc_rdata[15:13];
            g_m1 <= desc_rdata[18:16];
            h_m1 <= desc_rdata[28:19];
            cfg_words <= {1'b0, desc_rdata[15:13], 1'b0} + 5'd4;
            cfg_sized <= 1'b1;
          end
          if (cfg_received == 5'd1)
            c0_m1 <= desc_rdata[3:0];
        end
        else if (cfg_sized && cfg_received == cfg_words) begin
          cfg_reading <= 1'b0;
          cfg_valid <= 1'b1;
        end
      end
    end
  end

  // frame constants
  reg  [3:0] gwords;
  reg [10:0] rows;
  reg  [5:0] lanes_g;

  always @(posedge clk) begin
    if (!rst_n) begin
      gwords <= 4'd1;
      rows <= 11'd1;
      lanes_g <= 6'd0;
      pix_row_words <= 8'd0;
      frow_loaded <= 1'b0;
    end
    else begin
      gwords <= {1'b0, g_m1} + 4'd1;
      rows <= {1'b0, h_m1} + 11'd1;
      lanes_g <= LANES * gwords;
      pix_row_words <= ({4'd0, c0_m1} + 8'd1) * {4'd0, gwords};
      frow_loaded <= cfg_valid;
    end
  end

  assign rows_m1 = h_m1;
  assign frow_reading = image_loaded && !frow_loaded;
  assign wb_stride = gwords;

  // ---------------------------------------------------------------------------
  // Row scoreboard

  reg        frame_active;
  reg [10:0] pix_done;
  reg  [7:0] cand;

  // completed rows: pixels, layers 1 to 8, and a zero past the last layer
  wire [11*10-1:0] done_vec;
  wire   [11*8-1:0] started_vec;
  wire    [32*8-1:0] d0_vec;
  wire    [12*8-1:0] table_vec;
  wire         [8:0] k3_vec;

  wire             frame_complete;
  wire       [7:0] row_inc;
  wire       [7:0] start_inc;

  assign done_vec[10:0] = pix_done;
  assign done_vec[109:99] = 11'd0;
  assign k3_vec[8] = 1'b0;

  genvar layer;
  generate
    for (layer = 0; layer < 8; layer = layer + 1) begin : g_layer
      reg [31:0] d0;
      reg [11:0] table_addr;
      reg [10:0] done;
      reg [10:0] started;

      // descriptor words 2l and 2l + 1 of layer l = layer + 1
      always @(posedge clk) begin
        if (!rst_n) begin
          d0 <= 32'd0;
          table_addr <= 12'd0;
        end
        else if (cfg_take && cfg_received == 2 * layer + 2)
          d0 <= desc_rdata;
        else if (cfg_take && cfg_received == 2 * layer + 3)
          table_addr <= desc_rdata[11:0];
      end

      always @(posedge clk) begin
        if (!rst_n || frame_complete) begin
          done <= 11'd0;
          started <= 11'd0;
        end
        else begin
          done <= done + {10'd0, row_inc[layer]};
          started <= started + {10'd0, start_inc[layer]};
        end
      end

      assign d0_vec[32*layer +: 32] = d0;
      assign table_vec[12*layer +: 12] = table_addr;
      assign k3_vec[layer] = d0[0];
      assign done_vec[11*layer+11 +: 11] = done;
      assign started_vec[11*layer +: 11] = started;

      // Order, then Slot against the layer after
      wire [10:0] done_before = done_vec[11*layer +: 11];
      wire [10:0] done_after = done_vec[11*layer+22 +: 11];
      wire [10:0] reach = started + {10'd0, d0[0]};
      wire        order_ok = (done_before == rows) || (done_before > reach);
      wire [11:0] slot_limit = {1'b0, done_after} + (k3_vec[layer+1] ? 12'd2 : 12'd1);
      wire        slot_ok = (layer == layers_m1) || (slot_limit >= {1'b0, started});
      wire        ready = (layer <= layers_m1) && (started < rows) && order_ok && slot_ok;

      always @(posedge clk) begin
        if (!rst_n)
          cand[layer] <= 1'b0;
        else
          cand[layer] <= ready && frame_active && !frame_complete;
      end
    end
  endgenerate

  wire [10:0] last_done = done_vec[11*layers_m1+11 +: 11];
  assign frame_complete = frame_active && (last_done == rows);

  // pixel rows that may enter: Slot rule of layer 1
  wire [11:0] pix_limit = {1'b0, done_vec[21:11]} + (k3_vec[0] ? 12'd3 : 12'd2);

  always @(posedge clk) begin
    if (!rst_n || frame_complete) begin
      pix_done <= 11'd0;
      pix_allow <= 11'd0;
    end
    else begin
      pix_done <= pix_done + {10'd0, pix_row_done};
      pix_allow <= (pix_limit > {1'b0, rows}) ? rows : pix_limit[10:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_end <= 1'b0;
    end
    else begin
      frame_end <= frame_complete;
      if (frame_complete)
        frame_active <= 1'b0;
      else if (frame_start)
        frame_active <= 1'b1;
    end
  end

  assign engine_busy = frame_active || frow_busy;
  assign ev_frame_done = frame_end;
  assign pix_k3 = d0_vec[0];
  assign pix_pair = d0_vec[7];
  assign pix_base = d0_vec[15:8];

  // ---------------------------------------------------------------------------
  // Next unit: choice, descriptor, decode and context

  localparam EMPTY = 2'd0;
  localparam DESC = 2'd1;
  localparam WORK = 2'd2;

  reg  [1:0] next_stage;
  reg  [2:0] next_layer;
  reg  [9:0] next_y;
  reg  [6:0] next_group;
  reg  [7:0] next_chan;
  reg  [8:0] next_jbase;
  reg        next_half;
  reg        next_row_last;
  reg        next_early;
  reg  [7:0] next_nnz;
  reg  [1:0] dec_phase;
  reg  [1:0] ctx_phase;
  reg  [1:0] tag_busy;

  // selected layer and the layer after it
  reg        nd_k3;
  reg        nd_relu;
  reg  [4:0] nd_shift;
  reg        nd_pair;
  reg  [7:0] nd_base;
  reg  [7:0] nd_cin_m1;
  reg  [7:0] nd_cout_m1;
  reg        nd_last;
  reg        nx_k3;
  reg        nx_pair;
  reg  [7:0] nx_base;

  // deepest layer first
  reg  [2:0] pick;
  integer    scan;

  always @(*) begin
    pick = 3'd0;
    for (scan = 0; scan < 8; scan = scan + 1) begin
      if (cand[scan])
        pick = scan[2:0];
    end
  end

  // At the start of a frame, layer 1 row 0 is chosen before its pixel rows are
  // complete, so its decode overlaps the pixel input. It issues only once the
  // rows are in.
  wire early_ok = (pix_done == rows) || (pix_done > {10'd0, k3_vec[0]});
  wire can_choose = next_stage == EMPTY && frame_active && !frame_complete;
  wire choose_cont = can_choose && !next_row_last;
  wire choose_new = can_choose && next_row_last && (cand != 8'd0);
  wire choose_early = can_choose && next_row_last && cand == 8'd0 && started_vec[10:0] == 11'd0;
  wire choose = choose_cont || choose_new || choose_early;
  wire [2:0] new_layer = choose_early ? 3'd0 : pick;

  assign start_inc = (choose_new || choose_early) ? (8'd1 << new_layer) : 8'd0;

  wire [31:0] sel_d0 = d0_vec[32*next_layer +: 32];
  wire [31:0] sel_next_d0 = (next_layer == 3'd7) ? 32'd0 : d0_vec[32*next_layer+32 +: 32];

  wire next_ready;
  wire take_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      next_stage <= EMPTY;
      next_layer <= 3'd0;
      next_y <= 10'd0;
      next_group <= 7'd0;
      next_chan <= 8'd0;
      next_jbase <= 9'd0;
      next_half <= 1'b1;
      next_row_last <= 1'b1;
      next_early <= 1'b0;
      nd_k3 <= 1'b0;
      nd_relu <= 1'b0;
      nd_shift <= 5'd0;
      nd_pair <= 1'b0;
      nd_base <= 8'd0;
      nd_cin_m1 <= 8'd0;
      nd_cout_m1 <= 8'd0;
      nd_last <= 1'b0;
      nx_k3 <= 1'b0;
      nx_pair <= 1'b0;
      nx_base <= 8'd0;
      dec_start <= 1'b0;
      dec_table <= 12'd0;
      dec_k3 <= 1'b0;
      dec_group <= 7'd0;
      dec_half <= 1'b0;
    end
    else begin
      dec_start <= next_stage == DESC;

      if (choose) begin
        next_stage <= DESC;
        next_half <= !next_half;
        next_early <= choose_early;
      end
      else if (next_stage == DESC)
        next_stage <= WORK;
      else if (take_next)
        next_stage <= EMPTY;

      if (choose_cont) begin
        next_group <= next_group + 7'd1;
        next_chan <= next_chan + LANES;
        next_jbase <= next_jbase + {3'd0, lanes_g};
      end
      else if (choose_new || choose_early) begin
        next_layer <= new_layer;
        next_y <= started_vec[11*new_layer +: 10];
        next_group <= 7'd0;
        next_chan <= 8'd0;
        next_jbase <= 9'd0;
      end

      if (next_stage == DESC) begin
        nd_k3 <= sel_d0[0];
        nd_relu <= sel_d0[1];
        nd_shift <= sel_d0[6:2];
        nd_pair <= sel_d0[7];
        nd_base <= sel_d0[15:8];
        nd_cin_m1 <= sel_d0[23:16];
        nd_cout_m1 <= sel_d0[31:24];
        nd_last <= next_layer == layers_m1;
        nx_k3 <= sel_next_d0[0];
        nx_pair <= sel_next_d0[7];
        nx_base <= sel_next_d0[15:8];
        next_row_last <= (next_chan + (LANES - 1)) == sel_d0[31:24];
        dec_table <= table_vec[12*next_layer +: 12];
        dec_k3 <= sel_d0[0];
        dec_group <= next_group;
        dec_half <= next_half;
      end
    end
  end

  // decode: dec_busy rises in the cycle after dec_start
  wire busy_any = |dec_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      dec_phase <= 2'd0;
      next_nnz <= 8'd0;
    end
    else if (take_next)
      dec_phase <= 2'd0;
    else if (dec_start)
      dec_phase <= 2'd1;
    else if (dec_phase == 2'd1 && !busy_any) begin
      dec_phase <= 2'd2;
      next_nnz <= dec_nnz;
    end
  end

  // context, built once the unit two back has left the lanes
  reg [8:0] rw;
  reg [8:0] rw_next;
  reg [1:0] slot0;
  reg [1:0] slot1;
  reg [1:0] slot2;
  reg [1:0] wslot;
  reg [2:0] rvalid;

  wire ctx_go = next_stage == WORK && ctx_phase == 2'd0 && !tag_busy[next_half];
  wire ctx_write = ctx_phase == 2'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      ctx_phase <= 2'd0;
      rw <= 9'd0;
      rw_next <= 9'd0;
      slot0 <= 2'd0;
      slot1 <= 2'd0;
      slot2 <= 2'd0;
      wslot <= 2'd0;
      rvalid <= 3'd0;
    end
    else begin
      if (take_next)
        ctx_phase <= 2'd0;
      else if (ctx_go)
        ctx_phase <= 2'd1;
      else if (ctx_write)
        ctx_phase <= 2'd2;

      if (ctx_go) begin
        rw <= ({1'b0, nd_cin_m1} + 9'd1) * {5'd0, gwords};
        rw_next <= ({1'b0, nd_cout_m1} + 9'd1) * {5'd0, gwords};
        slot0 <= nd_k3 ? next_y[1:0] - 2'd1 : {1'b0, next_y[0]};
        slot1 <= next_y[1:0];
        slot2 <= next_y[1:0] + 2'd1;
        wslot <= nx_k3 ? next_y[1:0] : {1'b0, next_y[0]};
        rvalid[0] <= !nd_k3 || next_y != 10'd0;
        rvalid[1] <= nd_k3;
        rvalid[2] <= nd_k3 && next_y != h_m1;
      end
    end
  end

  wire [8:0] sbase0 = (slot0[0] ? rw : 9'd0) + (slot0[1] ? {rw[7:0], 1'b0} : 9'd0);
  wire [8:0] sbase1 = (slot1[0] ? rw : 9'd0) + (slot1[1] ? {rw[7:0], 1'b0} : 9'd0);
  wire [8:0] sbase2 = (slot2[0] ? rw : 9'd0) + (slot2[1] ? {rw[7:0], 1'b0} : 9'd0);
  wire [8:0] wbase = (wslot[0] ? rw_next : 9'd0) + (wslot[1] ? {rw_next[7:0], 1'b0} : 9'd0) + next_jbase;

  // context store, one entry per half
  wire [2*27-1:0] ctx_sbase;
  wire  [2*3-1:0] ctx_rvalid;
  wire      [1:0] ctx_k3;
  wire   [2*8-1:0] ctx_base;
  wire      [1:0] ctx_pair;
  wire  [2*5-1:0] ctx_shift;
  wire      [1:0] ctx_relu;
  wire      [1:0] ctx_last;
  wire      [1:0] ctx_row_last;
  wire  [2*3-1:0] ctx_layer;
  wire      [1:0] ctx_wpair;
  wire  [2*8-1:0] ctx_wbase_addr;
  wire  [2*9-1:0] ctx_wbase;
  wire      [1:0] ctx_first_result;
  wire [2*10-1:0] ctx_y;
  wire      [1:0] ctx_nk3;

  genvar tag;
  generate
    for (tag = 0; tag < 2; tag = tag + 1) begin : g_ctx
      reg [26:0] sbase;
      reg  [2:0] row_valid;
      reg        k3;
      reg  [7:0] base;
      reg        pair;
      reg  [4:0] shift;
      reg        relu;
      reg        last;
      reg        row_last;
      reg  [2:0] layer_index;
      reg        wpair;
      reg  [7:0] wbase_addr;
      reg  [8:0] wbase_index;
      reg        first_result;
      reg  [9:0] y;
      reg        nk3;

      always @(posedge clk) begin
        if (!rst_n) begin
          sbase <= 27'd0;
          row_valid <= 3'd0;
          k3 <= 1'b0;
          base <= 8'd0;
          pair <= 1'b0;
          shift <= 5'd0;
          relu <= 1'b0;
          last <= 1'b0;
          row_last <= 1'b0;
          layer_index <= 3'd0;
          wpair <= 1'b0;
          wbase_addr <= 8'd0;
          wbase_index <= 9'd0;
          first_result <= 1'b0;
          y <= 10'd0;
          nk3 <= 1'b0;
        end
        else if (ctx_write && next_half == tag) begin
          sbase <= {sbase2, sbase1, sbase0};
          row_valid <= rvalid;
          k3 <= nd_k3;
          base <= nd_base;
          pair <= nd_pair;
          shift <= nd_shift;
          relu <= nd_relu;
          last <= nd_last;
          row_last <= next_row_last;
          layer_index <= next_layer;
          wpair <= nx_pair;
          wbase_addr <= nx_base;
          wbase_index <= wbase;
          first_result <= next_y == 10'd0 && next_chan == 8'd0;
          y <= next_y;
          nk3 <= nx_k3;
        end
      end

      assign ctx_sbase[27*tag +: 27] = sbase;
      assign ctx_rvalid[3*tag +: 3] = row_valid;
      assign ctx_k3[tag] = k3;
      assign ctx_base[8*tag +: 8] = base;
      assign ctx_pair[tag] = pair;
      assign ctx_shift[5*tag +: 5] = shift;
      assign ctx_relu[tag] = relu;
      assign ctx_last[tag] = last;
      assign ctx_row_last[tag] = row_last;
      assign ctx_layer[3*tag +: 3] = layer_index;
      assign ctx_wpair[tag] = wpair;
      assign ctx_wbase_addr[8*tag +: 8] = wbase_addr;
      assign ctx_wbase[9*tag +: 9] = wbase_index;
      assign ctx_first_result[tag] = first_result;
      assign ctx_y[10*tag +: 10] = y;
      assign ctx_nk3[tag] = nk3;
    end
  endgenerate

  assign next_ready = next_stage == WORK && dec_phase == 2'd2 && ctx_phase == 2'd2 && (!next_early || early_ok);

  // ---------------------------------------------------------------------------
  // Current unit and issue

  reg       cur_active;
  reg       cur_half;
  reg [7:0] cur_steps_m1;
  reg       cur_last_layer;
  reg [7:0] cur_k;
  reg [5:0] cur_word;
  reg [1:0] cur_sel;
  reg [2:0] cur_g;
  reg       cur_last;
  reg       cur_final;
  reg [2:0] wb_credit;
  reg [2:0] rb_credit;

  // last and final are kept one step ahead, out of the issue path
  wire       cur_first = cur_k == 8'd0;
  wire [7:0] k_inc = cur_k + 8'd1;
  wire [2:0] g_inc = cur_g + 3'd1;
  wire       single = cur_steps_m1 == 8'd0;
  wire       next_single = next_nnz <= 8'd1;
  wire       credit_ok = cur_last_layer ? rb_credit != 3'd0 : wb_credit != 3'd0;
  wire issue = cur_active && !skip && (!cur_last || credit_ok);

  assign take_next = next_ready && (!cur_active || (issue && cur_final));

  wire reserve_wb = issue && cur_last && !cur_last_layer;
  wire reserve_rb = issue && cur_last && cur_last_layer;

  always @(posedge clk) begin
    if (!rst_n) begin
      cur_active <= 1'b0;
      cur_half <= 1'b0;
      cur_steps_m1 <= 8'd0;
      cur_last_layer <= 1'b0;
      cur_k <= 8'd0;
      cur_word <= 6'd0;
      cur_sel <= 2'd0;
      cur_g <= 3'd0;
      cur_last <= 1'b0;
      cur_final <= 1'b0;
      wb_credit <= WB_DEPTH;
      rb_credit <= RB_DEPTH;
    end
    else begin
      wb_credit <= wb_credit - {2'd0, reserve_wb} + {2'd0, wb_free};
      rb_credit <= rb_credit - {2'd0, reserve_rb} + {2'd0, rb_free};

      if (take_next) begin
        cur_active <= 1'b1;
        cur_half <= next_half;
        cur_steps_m1 <= next_single ? 8'd0 : next_nnz - 8'd1;
        cur_last_layer <= nd_last;
        cur_k <= 8'd0;
        cur_word <= 6'd0;
        cur_sel <= 2'd0;
        cur_g <= 3'd0;
        cur_last <= next_single;
        cur_final <= next_single && g_m1 == 3'd0;
      end
      else if (issue) begin
        if (cur_final)
          cur_active <= 1'b0;
        if (cur_last) begin
          cur_k <= 8'd0;
          cur_word <= 6'd0;
          cur_sel <= 2'd0;
          cur_g <= g_inc;
          cur_last <= single;
          cur_final <= single && g_inc == g_m1;
        end
        else begin
          cur_k <= k_inc;
          cur_sel <= (cur_sel == 2'd2) ? 2'd0 : cur_sel + 2'd1;
          cur_word <= cur_word + {5'd0, cur_sel == 2'd2};
          cur_last <= k_inc == cur_steps_m1;
          cur_final <= k_inc == cur_steps_m1 && cur_g == g_m1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Step pipeline
  //
  // Stage 0 reads the buffers, stage 1 picks lane 0's entry, stages 2 to 4
  // form the feature-row address, and the address stage in the feature-row
  // unit is stage 5. The lanes take their controls at stage 8 beside the
  // activation, and a group's result leaves them at stage 13.

  reg       p0_valid;
  reg       p0_tag;
  reg [2:0] p0_g;
  reg       p0_first;
  reg       p0_last;
  reg       p0_final;
  reg [1:0] p0_sel;
  reg [5:0] p0_word;
  reg       p0_unit_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      p0_tag <= 1'b0;
      p0_g <= 3'd0;
      p0_first <= 1'b0;
      p0_last <= 1'b0;
      p0_final <= 1'b0;
      p0_sel <= 2'd0;
      p0_word <= 6'd0;
      p0_unit_first <= 1'b0;
    end
    else begin
      p0_valid <= issue;
      p0_tag <= cur_half;
      p0_g <= cur_g;
      p0_first <= cur_first;
      p0_last <= cur_last;
      p0_final <= cur_final;
      p0_sel <= cur_sel;
      p0_word <= cur_word;
      p0_unit_first <= cur_first && cur_g == 3'd0;
    end
  end

  assign dwb_ren = p0_valid;
  assign dwb_raddr = {p0_tag, p0_word};

  // stage 1: buffer data
  reg       p1_valid;
  reg       p1_tag;
  reg [2:0] p1_g;
  reg       p1_first;
  reg       p1_last;
  reg       p1_final;
  reg [1:0] p1_sel;
  reg       p1_unit_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_tag <= 1'b0;
      p1_g <= 3'd0;
      p1_first <= 1'b0;
      p1_last <= 1'b0;
      p1_final <= 1'b0;
      p1_sel <= 2'd0;
      p1_unit_first <= 1'b0;
    end
    else begin
      p1_valid <= p0_valid;
      p1_tag <= p0_tag;
      p1_g <= p0_g;
      p1_first <= p0_first;
      p1_last <= p0_last;
      p1_final <= p0_final;
      p1_sel <= p0_sel;
      p1_unit_first <= p0_unit_first;
    end
  end

  assign lane_sel = p1_sel;
  assign lane_bias_load = p1_valid && p1_unit_first;
  assign lane_bias_tag = p1_tag;

  wire [20:0] entry = (p1_sel == 2'd2) ? dwb_rdata[62:42] :
                      (p1_sel == 2'd1) ? dwb_rdata[41:21] :
                                         dwb_rdata[20:0];

  // stage 2: position of the step
  reg       p2_valid;
  reg       p2_tag;
  reg [2:0] p2_g;
  reg       p2_first;
  reg       p2_last;
  reg       p2_final;
  reg [7:0] p2_chan;
  reg [1:0] p2_ky;
  reg [1:0] p2_kx;

  always @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_tag <= 1'b0;
      p2_g <= 3'd0;
      p2_first <= 1'b0;
      p2_last <= 1'b0;
      p2_final <= 1'b0;
      p2_chan <= 8'd0;
      p2_ky <= 2'd0;
      p2_kx <= 2'd0;
    end
    else begin
      p2_valid <= p1_valid;
      p2_tag <= p1_tag;
      p2_g <= p1_g;
      p2_first <= p1_first;
      p2_last <= p1_last;
      p2_final <= p1_final;
      p2_chan <= entry[19:12];
      p2_ky <= entry[11:10];
      p2_kx <= entry[9:8];
    end
  end

  wire [26:0] p2_sbase_all = ctx_sbase[27*p2_tag +: 27];
  wire  [3:0] p2_rvalid_all = {1'b0, ctx_rvalid[3*p2_tag +: 3]};
  wire [11:0] chan_words = p2_chan * gwords;
  wire  [8:0] row_sbase = (p2_ky == 2'd2) ? p2_sbase_all[26:18] :
                          (p2_ky == 2'd1) ? p2_sbase_all[17:9] :
                                            p2_sbase_all[8:0];
  wire        row_valid = p2_rvalid_all[p2_ky];

  // Every input row that a step reads is complete.
  wire  [2:0] p2_layer = ctx_layer[3*p2_tag +: 3];
  wire [11:0] read_row = {2'd0, ctx_y[10*p2_tag +: 10]} + {10'd0, p2_ky} - {11'd0, ctx_k3[p2_tag]};

  always @(posedge clk) begin
    if (rst_n && p2_valid && row_valid)
      assert (read_row < {1'b0, done_vec[11*p2_layer +: 11]});
  end

  // stage 3: row base and channel offset
  reg       p3_valid;
  reg       p3_tag;
  reg [2:0] p3_g;
  reg       p3_first;
  reg       p3_last;
  reg       p3_final;
  reg [8:0] p3_chan_words;
  reg [8:0] p3_sbase;
  reg       p3_row_valid;
  reg [1:0] p3_kx;
  reg       p3_left;
  reg       p3_right;

  always @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_tag <= 1'b0;
      p3_g <= 3'd0;
      p3_first <= 1'b0;
      p3_last <= 1'b0;
      p3_final <= 1'b0;
      p3_chan_words <= 9'd0;
      p3_sbase <= 9'd0;
      p3_row_valid <= 1'b0;
      p3_kx <= 2'd0;
      p3_left <= 1'b0;
      p3_right <= 1'b0;
    end
    else begin
      p3_valid <= p2_valid;
      p3_tag <= p2_tag;
      p3_g <= p2_g;
      p3_first <= p2_first;
      p3_last <= p2_last;
      p3_final <= p2_final;
      p3_chan_words <= chan_words[8:0];
      p3_sbase <= row_sbase;
      p3_row_valid <= row_valid;
      p3_kx <= p2_kx;
      p3_left <= p2_g == 3'd0;
      p3_right <= p2_g == g_m1;
    end
  end

  // stage 4: word index in the pair
  reg       p4_valid;
  reg       p4_tag;
  reg [2:0] p4_g;
  reg       p4_first;
  reg       p4_last;
  reg       p4_final;
  reg [8:0] p4_index;
  reg       p4_row_valid;
  reg [1:0] p4_kx;
  reg       p4_left;
  reg       p4_right;

  always @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
      p4_tag <= 1'b0;
      p4_g <= 3'd0;
      p4_first <= 1'b0;
      p4_last <= 1'b0;
      p4_final <= 1'b0;
      p4_index <= 9'd0;
      p4_row_valid <= 1'b0;
      p4_kx <= 2'd0;
      p4_left <= 1'b0;
      p4_right <= 1'b0;
    end
    else begin
      p4_valid <= p3_valid;
      p4_tag <= p3_tag;
      p4_g <= p3_g;
      p4_first <= p3_first;
      p4_last <= p3_last;
      p4_final <= p3_final;
      p4_index <= p3_sbase + p3_chan_words + {6'd0, p3_g};
      p4_row_valid <= p3_row_valid;
      p4_kx <= p3_kx;
      p4_left <= p3_left;
      p4_right <= p3_right;
    end
  end

  // bank addresses of the word and its neighbour
  wire       p4_k3 = ctx_k3[p4_tag];
  wire [7:0] p4_base = ctx_base[8*p4_tag +: 8];
  wire       side = p4_k3 && p4_kx != 2'd1;
  wire       at_edge = (p4_kx == 2'd0) ? p4_left : p4_right;
  wire       need_neighbour = side && !at_edge;
  wire [8:0] neighbour_index = (p4_kx == 2'd0) ? p4_index - 9'd1 : p4_index + 9'd1;
  wire [7:0] centre_addr = p4_base + p4_index[8:1];
  wire [7:0] neighbour_addr = p4_base + neighbour_index[8:1];
  wire       read = p4_valid && p4_row_valid;

  assign rd_even_en = read && (p4_index[0] ? need_neighbour : 1'b1);
  assign rd_odd_en = read && (p4_index[0] ? 1'b1 : need_neighbour);
  assign rd_pair = ctx_pair[p4_tag];
  assign rd_even_addr = p4_index[0] ? neighbour_addr : centre_addr;
  assign rd_odd_addr = p4_index[0] ? centre_addr : neighbour_addr;
  assign rd_mode = p4_k3 ? p4_kx : 2'd1;
  assign rd_centre_odd = p4_index[0];
  assign rd_zero = !p4_row_valid;
  assign rd_edge_zero = side && at_edge;

  // stages 5 to 13: controls only
  localparam CTL = 8;
  localparam LATE = 9;

  reg [CTL*LATE-1:0] ctl_pipe;
  wire     [CTL-1:0] p4_ctl = {p4_valid, p4_tag, p4_g, p4_first, p4_last, p4_final};

  always @(posedge clk) begin
    if (!rst_n)
      ctl_pipe <= {CTL*LATE{1'b0}};
    else
      ctl_pipe <= {ctl_pipe[CTL*(LATE-1)-1:0], p4_ctl};
  end

  // stage n lives in slice n - 5
  wire [CTL-1:0] p8_ctl = ctl_pipe[CTL*3 +: CTL];
  wire [CTL-1:0] p9_ctl = ctl_pipe[CTL*4 +: CTL];
  wire [CTL-1:0] p12_ctl = ctl_pipe[CTL*7 +: CTL];
  wire [CTL-1:0] p13_ctl = ctl_pipe[CTL*8 +: CTL];

  assign lane_valid = p8_ctl[7];
  assign lane_tag = p8_ctl[6];
  assign lane_first = p8_ctl[2];

  // stage 10: requantize settings, a cycle ahead of the sums they apply to
  wire p9_tag = p9_ctl[6];

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_shift <= 5'd0;
      lane_relu <= 1'b0;
    end
    else begin
      lane_shift <= ctx_shift[5*p9_tag +: 5];
      lane_relu <= ctx_relu[p9_tag];
    end
  end

  // stage 13: a group's words leave the lanes
  wire       p12_tag = p12_ctl[6];
  wire [2:0] p12_g = p12_ctl[5:3];
  wire       p12_final = p12_ctl[0];
  reg        p13_last_layer;

  always @(posedge clk) begin
    if (!rst_n) begin
      p13_last_layer <= 1'b0;
      wb_pair <= 1'b0;
      wb_base <= 8'd0;
      wb_index <= 9'd0;
      wb_row_last <= 1'b0;
      wb_layer <= 3'd0;
      rb_first <= 1'b0;
    end
    else begin
      p13_last_layer <= ctx_last[p12_tag];
      wb_pair <= ctx_wpair[p12_tag];
      wb_base <= ctx_wbase_addr[8*p12_tag +: 8];
      wb_index <= ctx_wbase[9*p12_tag +: 9] + {6'd0, p12_g};
      wb_row_last <= ctx_row_last[p12_tag] && p12_final;
      wb_layer <= ctx_layer[3*p12_tag +: 3];
      rb_first <= ctx_first_result[p12_tag] && p12_g == 3'd0;
    end
  end

  wire p13_valid = p13_ctl[7];
  wire p13_tag = p13_ctl[6];
  wire p13_last = p13_ctl[1];
  wire p13_final = p13_ctl[0];
  wire p13_push = p13_valid && p13_last;

  assign wb_push = p13_push && !p13_last_layer;
  assign rb_push = p13_push && p13_last_layer;

  // A write-back lands in a slot whose old row no layer still reads.
  wire  [7:0] p13_layer_after = {5'd0, wb_layer} + 8'd2;
  wire [11:0] p13_slot_limit = {1'b0, done_vec[11*p13_layer_after +: 11]} + (ctx_nk3[p13_tag] ? 12'd2 : 12'd1);

  always @(posedge clk) begin
    if (rst_n && wb_push)
      assert (p13_slot_limit >= {2'd0, ctx_y[10*p13_tag +: 10]});
  end

  // rows complete: write-backs drained, or last-layer words in the result buffer
  generate
    for (layer = 0; layer < 8; layer = layer + 1) begin : g_row_inc
      assign row_inc[layer] = (wb_row_done && wb_row_layer == layer) ||
                              (rb_push && wb_row_last && wb_layer == layer);
    end
  endgenerate

  // unit context is free once its last group has left
  always @(posedge clk) begin
    if (!rst_n)
      tag_busy <= 2'b00;
    else begin
      if (ctx_write)
        tag_busy[next_half] <= 1'b1;
      if (p13_valid && p13_final)
        tag_busy[p13_tag] <= 1'b0;
    end
  end

  assign lane_clk_en = p1_valid || p2_valid || p3_valid || p4_valid || (|{ctl_pipe[CTL*7+7], ctl_pipe[CTL*6+7],
                       ctl_pipe[CTL*5+7], ctl_pipe[CTL*4+7], ctl_pipe[CTL*3+7], ctl_pipe[CTL*2+7],
                       ctl_pipe[CTL*1+7], ctl_pipe[7]});

endmodule
