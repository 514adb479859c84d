// Raiatea-NPU top level: unit instances and their wiring
module raiatea_npu #(
  parameter LANES = 3
) (
  input         core_clk,
  input         core_rst_n,
  input         ring_clk,
  input         ring_rst_n,

  input  [63:0] pix_data,
  input         pix_first,
  input         pix_valid,
  output        pix_ready,

  input  [31:0] wld_data,
  input         wld_first,
  input         wld_valid,
  output        wld_ready,

  output [63:0] res_data,
  output        res_first,
  output        res_valid,
  input         res_ready,

  input   [7:0] ring_in_data,
  input         ring_in_valid,
  output  [7:0] ring_out_data,
  output        ring_out_valid,

  input         test_mode,
  input         scan_enable,
  input   [7:0] scan_in,
  output  [7:0] scan_out,

  input         mbist_mode,
  input         mbist_start,
  output        mbist_done,
  output        mbist_fail
);

  // write buffer and result buffer entries, each one word per lane
  localparam WB_DEPTH = 2;
  localparam WB_BITS = 1;
  localparam RB_DEPTH = 2;
  localparam RB_BITS = 1;

  // the scan chains are stitched after placement
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Resets

  wire core_reset_n;
  wire ring_reset_n;

  npu_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  npu_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Nets between units

  // control registers
  wire        ctrl_run;
  wire        ctrl_ecc_inj1;
  wire        ctrl_ecc_inj2;
  wire        ctrl_cnt_clr;
  wire        wr_req;
  wire  [7:0] wr_addr;
  wire  [7:0] wr_data;
  wire        wr_busy;
  wire  [7:0] copy_ctrl;
  wire  [5:0] copy_status;
  wire  [7:0] copy_ecc;
  wire  [7:0] copy_frames;

  // weight side
  wire        image_loaded;
  wire [12:0] image_words;
  wire        store_we;
  wire [11:0] store_addr;
  wire [38:0] store_wdata;
  wire  [1:0] bank_re;
  wire [21:0] bank_raddr;
  wire [77:0] bank_rdata;
  wire        ecc_corr;
  wire        ecc_ded;
  wire        desc_req;
  wire [11:0] desc_addr;
  wire        desc_gnt;
  wire        desc_rvalid;
  wire [31:0] desc_rdata;

  wire        [LANES-1:0] fetch_start;
  wire     [12*LANES-1:0] fetch_addr;
  wire        [LANES-1:0] fetch_pop;
  wire        [LANES-1:0] fetch_valid;
  wire     [32*LANES-1:0] fetch_data;

  // decoders and buffers
  wire        dec_start;
  wire [11:0] dec_table;
  wire        dec_k3;
  wire  [6:0] dec_group;
  wire        dec_half;
  wire        [LANES-1:0] dec_busy;
  wire      [8*LANES-1:0] dec_nnz;
  wire        dwb_ren;
  wire  [6:0] dwb_raddr;
  wire     [64*LANES-1:0] dwb_rdata;

  // lanes
  wire  [1:0] lane_sel;
  wire        lane_bias_load;
  wire        lane_bias_tag;
  wire        lane_valid;
  wire        lane_first;
  wire        lane_tag;
  wire  [4:0] lane_shift;
  wire        lane_relu;
  wire        lane_clk_en;
  wire [63:0] act_north;
  wire [63:0] act_south;
  wire     [64*LANES-1:0] lane_out;

  // feature rows
  wire        frow_loaded;
  wire        frow_reading;
  wire [10:0] pix_allow;
  wire  [7:0] pix_row_words;
  wire  [9:0] rows_m1;
  wire        pix_k3;
  wire        pix_pair;
  wire  [7:0] pix_base;
  wire        frame_end;
  wire        frame_start;
  wire        frame_err;
  wire        pix_row_done;
  wire        skip;
  wire        frow_busy;
  wire        rd_even_en;
  wire        rd_odd_en;
  wire        rd_pair;
  wire  [7:0] rd_even_addr;
  wire  [7:0] rd_odd_addr;
  wire  [1:0] rd_mode;
  wire        rd_centre_odd;
  wire        rd_zero;
  wire        rd_edge_zero;
  wire        wb_push;
  wire        wb_pair;
  wire  [7:0] wb_base;
  wire  [8:0] wb_index;
  wire  [3:0] wb_stride;
  wire        wb_row_last;
  wire  [2:0] wb_layer;
  wire        wb_free;
  wire        wb_row_done;
  wire  [2:0] wb_row_layer;

  // result and status
  wire        rb_push;
  wire        rb_first;
  wire        rb_free;
  wire        engine_busy;
  wire        frame_done;

  // memory BIST bundle
  wire        bist_sel;
  wire        bist_en;
  wire        bist_we;
  wire [10:0] bist_addr;
  wire        bist_data;
  wire        bist_cmp;
  wire        bist_exp;
  wire [5+LANES:0] bist_err;

  // ---------------------------------------------------------------------------
  // Weight load, store and fetch

  // A load never meets a frame: the port also waits while RUN is set.
  wire load_hold = engine_busy | ctrl_run;

  npu_wload u_wload (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .wld_data     (wld_data),
    .wld_first    (wld_first),
    .wld_valid    (wld_valid),
    .wld_ready    (wld_ready),
    .engine_busy  (load_hold),
    .ecc_inj1     (ctrl_ecc_inj1),
    .ecc_inj2     (ctrl_ecc_inj2),
    .image_loaded (image_loaded),
    .image_words  (image_words),
    .store_we     (store_we),
    .store_addr   (store_addr),
    .store_wdata  (store_wdata)
  );

  npu_wstore u_wstore (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .store_we    (store_we),
    .store_addr  (store_addr),
    .store_wdata (store_wdata),
    .bank_re     (bank_re),
    .bank_raddr  (bank_raddr),
    .bank_rdata  (bank_rdata),
    .bist_sel    (bist_sel),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_exp    (bist_exp),
    .bist_err    (bist_err[1:0])
  );

  npu_wfetch #(
    .LANES (LANES)
  ) u_wfetch (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .image_loaded (image_loaded),
    .image_words  (image_words),
    .desc_req     (desc_req),
    .desc_addr    (desc_addr),
    .desc_gnt     (desc_gnt),
    .desc_rvalid  (desc_rvalid),
    .desc_rdata   (desc_rdata),
    .fetch_start  (fetch_start),
    .fetch_addr   (fetch_addr),
    .fetch_pop    (fetch_pop),
    .fetch_valid  (fetch_valid),
    .fetch_data   (fetch_data),
    .bank_re      (bank_re),
    .bank_raddr   (bank_raddr),
    .bank_rdata   (bank_rdata),
    .ecc_corr     (ecc_corr),
    .ecc_ded      (ecc_ded)
  );

  // ---------------------------------------------------------------------------
  // Lanes, each with its decoder and decoded-weight buffer

  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      wire        decoder_clk;
      wire        decoder_clk_en;
      wire        lane_clk;
      wire        dwb_wen;
      wire  [6:0] dwb_waddr;
      wire [63:0] dwb_wdata;
      wire        bias_we;
      wire        bias_half;
      wire [23:0] bias_data;
      wire [23:0] rd_bias;

      npu_clock_gate u_decoder_gate (
        .clk     (core_clk),
        .en      (dec_start || decoder_clk_en || !core_reset_n),
        .test_en (test_mode),
        .gclk    (decoder_clk)
      );

      npu_decoder #(
        .LANES (LANES),
        .LANE  (i)
      ) u_decoder (
        .clk          (decoder_clk),
        .rst_n        (core_reset_n),
        .image_loaded (image_loaded),
        .dec_start    (dec_start),
        .dec_table    (dec_table),
        .dec_k3       (dec_k3),
        .dec_group    (dec_group),
        .dec_half     (dec_half),
        .dec_busy     (dec_busy[i]),
        .dec_nnz      (dec_nnz[8*i +: 8]),
        .clk_en       (decoder_clk_en),
        .fetch_start  (fetch_start[i]),
        .fetch_addr   (fetch_addr[12*i +: 12]),
        .fetch_pop    (fetch_pop[i]),
        .fetch_valid  (fetch_valid[i]),
        .fetch_data   (fetch_data[32*i +: 32]),
        .wen          (dwb_wen),
        .waddr        (dwb_waddr),
        .wdata        (dwb_wdata),
        .bias_we      (bias_we),
        .bias_half    (bias_half),
        .bias_data    (bias_data)
      );

      npu_dwb u_dwb (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .wen       (dwb_wen),
        .waddr     (dwb_waddr),
        .wdata     (dwb_wdata),
        .bias_we   (bias_we),
        .bias_half (bias_half),
        .bias_data (bias_data),
        .ren       (dwb_ren),
        .raddr     (dwb_raddr),
        .rdata     (dwb_rdata[64*i +: 64]),
        .rd_bias   (rd_bias),
        .bist_sel  (bist_sel),
        .bist_en   (bist_en),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .bist_cmp  (bist_cmp),
        .bist_exp  (bist_exp),
        .bist_err  (bist_err[6+i])
      );

      npu_clock_gate u_lane_gate (
        .clk     (core_clk),
        .en      (lane_clk_en || !core_reset_n),
        .test_en (test_mode),
        .gclk    (lane_clk)
      );

      // lanes 0 to (LANES+1)/2-1 sit north of the keep-out
      npu_lane u_lane (
        .clk         (lane_clk),
        .rst_n       (core_reset_n),
        .dwb_rdata   (dwb_rdata[64*i +: 64]),
        .dwb_bias    (rd_bias),
        .entry_sel   (lane_sel),
        .bias_load   (lane_bias_load),
        .bias_tag    (lane_bias_tag),
        .step_valid  (lane_valid),
        .step_first  (lane_first),
        .step_tag    (lane_tag),
        .act         ((i < (LANES + 1) / 2) ? act_north : act_south),
        .quant_shift (lane_shift),
        .quant_relu  (lane_relu),
        .out_word    (lane_out[64*i +: 64])
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Engine

  npu_seq #(
    .LANES    (LANES),
    .WB_DEPTH (WB_DEPTH),
    .RB_DEPTH (RB_DEPTH)
  ) u_seq (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .image_loaded   (image_loaded),
    .desc_req       (desc_req),
    .desc_addr      (desc_addr),
    .desc_gnt       (desc_gnt),
    .desc_rvalid    (desc_rvalid),
    .desc_rdata     (desc_rdata),
    .dec_start      (dec_start),
    .dec_table      (dec_table),
    .dec_k3         (dec_k3),
    .dec_group      (dec_group),
    .dec_half       (dec_half),
    .dec_busy       (dec_busy),
    .dec_nnz        (dec_nnz[7:0]),
    .dwb_ren        (dwb_ren),
    .dwb_raddr      (dwb_raddr),
    .dwb_rdata      (dwb_rdata[63:0]),
    .lane_sel       (lane_sel),
    .lane_bias_load (lane_bias_load),
    .lane_bias_tag  (lane_bias_tag),
    .lane_valid     (lane_valid),
    .lane_first     (lane_first),
    .lane_tag       (lane_tag),
    .lane_shift     (lane_shift),
    .lane_relu      (lane_relu),
    .lane_clk_en    (lane_clk_en),
    .frow_loaded    (frow_loaded),
    .frow_reading   (frow_reading),
    .pix_allow      (pix_allow),
    .pix_row_words  (pix_row_words),
    .rows_m1        (rows_m1),
    .pix_k3         (pix_k3),
    .pix_pair       (pix_pair),
    .pix_base       (pix_base),
    .frame_end      (frame_end),
    .frame_start    (frame_start),
    .pix_row_done   (pix_row_done),
    .skip           (skip),
    .frow_busy      (frow_busy),
    .rd_even_en     (rd_even_en),
    .rd_odd_en      (rd_odd_en),
    .rd_pair        (rd_pair),
    .rd_even_addr   (rd_even_addr),
    .rd_odd_addr    (rd_odd_addr),
    .rd_mode        (rd_mode),
    .rd_centre_odd  (rd_centre_odd),
    .rd_zero        (rd_zero),
    .rd_edge_zero   (rd_edge_zero),
    .wb_push        (wb_push),
    .wb_pair        (wb_pair),
    .wb_base        (wb_base),
    .wb_index       (wb_index),
    .wb_stride      (wb_stride),
    .wb_row_last    (wb_row_last),
    .wb_layer       (wb_layer),
    .wb_free        (wb_free),
    .wb_row_done    (wb_row_done),
    .wb_row_layer   (wb_row_layer),
    .rb_push        (rb_push),
    .rb_first       (rb_first),
    .rb_free        (rb_free),
    .engine_busy    (engine_busy),
    .ev_frame_done  (frame_done)
  );

  npu_frow #(
    .LANES    (LANES),
    .WB_DEPTH (WB_DEPTH),
    .WB_BITS  (WB_BITS)
  ) u_frow (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .pix_data      (pix_data),
    .pix_first     (pix_first),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .loaded        (frow_loaded),
    .reading       (frow_reading),
    .run           (ctrl_run),
    .pix_allow     (pix_allow),
    .pix_row_words (pix_row_words),
    .rows_m1       (rows_m1),
    .pix_k3        (pix_k3),
    .pix_pair      (pix_pair),
    .pix_base      (pix_base),
    .frame_end     (frame_end),
    .frame_start   (frame_start),
    .frame_err     (frame_err),
    .pix_row_done  (pix_row_done),
    .skip          (skip),
    .busy          (frow_busy),
    .rd_even_en    (rd_even_en),
    .rd_odd_en     (rd_odd_en),
    .rd_pair       (rd_pair),
    .rd_even_addr  (rd_even_addr),
    .rd_odd_addr   (rd_odd_addr),
    .rd_mode       (rd_mode),
    .rd_centre_odd (rd_centre_odd),
    .rd_zero       (rd_zero),
    .rd_edge_zero  (rd_edge_zero),
    .act_north     (act_north),
    .act_south     (act_south),
    .wb_push       (wb_push),
    .wb_pair       (wb_pair),
    .wb_base       (wb_base),
    .wb_index      (wb_index),
    .wb_stride     (wb_stride),
    .wb_row_last   (wb_row_last),
    .wb_layer      (wb_layer),
    .wb_data       (lane_out),
    .wb_free       (wb_free),
    .wb_row_done   (wb_row_done),
    .wb_row_layer  (wb_row_layer),
    .bist_sel      (bist_sel),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_err      (bist_err[5:2])
  );

  npu_result #(
    .LANES      (LANES),
    .DEPTH      (RB_DEPTH),
    .DEPTH_BITS (RB_BITS)
  ) u_result (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .push       (rb_push),
    .push_first (rb_first),
    .push_data  (lane_out),
    .free       (rb_free),
    .res_data   (res_data),
    .res_first  (res_first),
    .res_valid  (res_valid),
    .res_ready  (res_ready)
  );

  // ---------------------------------------------------------------------------
  // Register ring, crossings and memory BIST

  npu_ring #(
    .LANES (LANES)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .wr_req         (wr_req),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_busy        (wr_busy),
    .copy_ctrl      (copy_ctrl),
    .copy_status    (copy_status),
    .copy_ecc       (copy_ecc),
    .copy_frames    (copy_frames)
  );

  npu_cdc u_cdc (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .core_rst_n_pin (core_rst_n),
    .ring_rst_n_pin (ring_rst_n),
    .test_mode      (test_mode),
    .wr_req         (wr_req),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_busy        (wr_busy),
    .copy_ctrl      (copy_ctrl),
    .copy_status    (copy_status),
    .copy_ecc       (copy_ecc),
    .copy_frames    (copy_frames),
    .ctrl_run       (ctrl_run),
    .ctrl_ecc_inj1  (ctrl_ecc_inj1),
    .ctrl_ecc_inj2  (ctrl_ecc_inj2),
    .ctrl_cnt_clr   (ctrl_cnt_clr),
    .st_loaded      (image_loaded),
    .st_busy        (engine_busy),
    .ev_ecc_corr    (ecc_corr),
    .ev_ecc_ded     (ecc_ded),
    .ev_frame_err   (frame_err),
    .ev_frame_done  (frame_done),
    .st_mbist_done  (mbist_done),
    .st_mbist_fail  (mbist_fail)
  );

  wire mbist_clk;

  npu_clock_gate u_mbist_gate (
    .clk     (core_clk),
    .en      (mbist_mode || !core_reset_n),
    .test_en (test_mode),
    .gclk    (mbist_clk)
  );

  npu_mbist #(
    .LANES (LANES)
  ) u_mbist (
    .clk         (mbist_clk),
    .rst_n       (core_reset_n),
    .mbist_mode  (mbist_mode),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .bist_sel    (bist_sel),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_exp    (bist_exp),
    .bist_err    (bist_err)
  );

endmodule
