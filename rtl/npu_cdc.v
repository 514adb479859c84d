// Crossings between the ring node and the core, and the core's register block
// (CTRL, the sticky STATUS bits, ECC_CNT and FRAMES). Ring writes cross to the
// core one at a time, and the core sends a snapshot of its registers to the
// ring over and over. Each reset pin is captured asynchronously in the other
// domain and resets that domain's end of both crossings, and the end being
// reset stays in reset until the other end shows, through a synchronizer, that
// its own reset has ended.
module npu_cdc (
    input        clk,
    input        rst_n,
    input        ring_clk,
    input        ring_rst_n,
    input        core_rst_n_pin,
    input        ring_rst_n_pin,
    input        test_mode,

    // Ring side
    input        wr_req,
    input  [7:0] wr_addr,
    input  [7:0] wr_data,
    output       wr_busy,
    output [7:0] copy_ctrl,
    output [5:0] copy_status,
    output [7:0] copy_ecc,
    output [7:0] copy_frames,

    // Core side
    output       ctrl_run,
    output       ctrl_ecc_inj1,
    output       ctrl_ecc_inj2,
    output       ctrl_cnt_clr,
    input        st_loaded,
    input        st_busy,
    input        ev_ecc_corr,
    input        ev_ecc_ded,
    input        ev_frame_err,
    input        ev_frame_done,
    input        st_mbist_done,
    input        st_mbist_fail
);

    localparam [7:0] CTRL_ADDRESS = 8'h02;

    // Each reset pin captured in the other domain
    wire core_reset_at_ring_n;
    wire ring_reset_at_core_n;

    npu_reset_sync u_core_reset_at_ring (
        .clk       (ring_clk),
        .rst_n_in  (core_rst_n_pin),
        .test_mode (test_mode),
        .rst_n_out (core_reset_at_ring_n)
    );

    npu_reset_sync u_ring_reset_at_core (
        .clk       (clk),
        .rst_n_in  (ring_rst_n_pin),
        .test_mode (test_mode),
        .rst_n_out (ring_reset_at_core_n)
    );

    // Far end out of reset, seen from the near end
    wire ring_end_clear;
    wire core_end_clear;

    npu_sync u_ring_end_clear (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_reset_at_ring_n),
        .q     (ring_end_clear)
    );

    npu_sync u_core_end_clear (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (ring_reset_at_core_n),
        .q     (core_end_clear)
    );

    // Crossing ends
    wire core_end_rst_n = rst_n & ring_reset_at_core_n & ring_end_clear;
    wire ring_end_rst_n = ring_rst_n & core_reset_at_ring_n & core_end_clear;

    // Register writes, ring to core
    // Every write to the node takes the crossing, but only CTRL is writable,
    // so the address is reduced to one bit before it crosses.
    wire       write_valid;
    wire [4:0] write_word;

    npu_cdc_word #(
        .WIDTH (5)
    ) u_write (
        .src_clk   (ring_clk),
        .src_rst_n (ring_end_rst_n),
        .src_send  (wr_req),
        .src_data  ({wr_addr == CTRL_ADDRESS, wr_data[3:0]}),
        .src_busy  (wr_busy),
        .dst_clk   (clk),
        .dst_rst_n (core_end_rst_n),
        .dst_valid (write_valid),
        .dst_data  (write_word)
    );

    // Core registers
    reg [3:0] ctrl_q;
    reg       ecc_ded_q;
    reg       frame_err_q;
    reg [7:0] ecc_count_q;
    reg [7:0] frame_count_q;

    wire write_ctrl = write_valid & write_word[4];
    wire hold_clear = ctrl_q[3];

    always @(posedge clk) begin
        if (!rst_n) begin
            ctrl_q <= 4'b0000;
        end else if (write_ctrl) begin
            ctrl_q <= write_word[3:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ecc_ded_q     <= 1'b0;
            frame_err_q   <= 1'b0;
            ecc_count_q   <= 8'd0;
            frame_count_q <= 8'd0;
        end else if (hold_clear) begin
            ecc_ded_q     <= 1'b0;
            frame_err_q   <= 1'b0;
            ecc_count_q   <= 8'd0;
            frame_count_q <= 8'd0;
        end else begin
            if (ev_ecc_ded)
                ecc_ded_q <= 1'b1;
            if (ev_frame_err)
                frame_err_q <= 1'b1;
            if (ev_ecc_corr & (ecc_count_q != 8'hff))
                ecc_count_q <= ecc_count_q + 8'd1;
            if (ev_frame_done)
                frame_count_q <= frame_count_q + 8'd1;
        end
    end

    assign ctrl_run      = ctrl_q[0];
    assign ctrl_ecc_inj1 = ctrl_q[1];
    assign ctrl_ecc_inj2 = ctrl_q[2];
    assign ctrl_cnt_clr  = ctrl_q[3];

    // Register snapshot, core to ring, sent again as soon as the last one is taken
    wire [25:0] core_registers = {
        ctrl_q,
        st_mbist_fail,
        st_mbist_done,
        frame_err_q,
        ecc_ded_q,
        st_busy,
        st_loaded,
        ecc_count_q,
        frame_count_q
    };

    wire        snapshot_valid;
    wire [25:0] snapshot_word;

    npu_cdc_word #(
        .WIDTH (26)
    ) u_snapshot (
        .src_clk   (clk),
        .src_rst_n (core_end_rst_n),
        .src_send  (1'b1),
        .src_data  (core_registers),
        .src_busy  (),
        .dst_clk   (ring_clk),
        .dst_rst_n (ring_end_rst_n),
        .dst_valid (snapshot_valid),
        .dst_data  (snapshot_word)
    );

    // Ring copy, kept through a core reset
    reg [25:0] copy_q;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            copy_q <= 26'd0;
        end else if (snapshot_valid) begin
            copy_q <= snapshot_word;
        end
    end

    assign copy_ctrl   = {4'b0000, copy_q[25:22]};
    assign copy_status = copy_q[21:16];
    assign copy_ecc    = copy_q[15:8];
    assign copy_frames = copy_q[7:0];

endmodule
