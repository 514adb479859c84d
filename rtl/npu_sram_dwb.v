// Decoded-weight buffer (fakeregfile_128x64) with its BIST multiplexer and comparator
module npu_sram_dwb (
    input         clk,
    input         rst_n,

    input         wen,
    input  [6:0]  waddr,
    input  [63:0] wdata,
    input         ren,
    input  [6:0]  raddr,
    output [63:0] rdata,

    input         bist_sel,
    input         bist_en,
    input         bist_we,
    input  [10:0] bist_addr,
    input         bist_data,
    input         bist_cmp,
    input         bist_exp,
    output        bist_err
);

    // BIST multiplexer, addresses from 128 up left alone
    wire        bist_access = bist_en & (bist_addr[10:7] == 4'b0000);
    wire        macro_wen   = bist_sel ? bist_access & bist_we : wen;
    wire        macro_ren   = bist_sel ? bist_access & ~bist_we : ren;
    wire [6:0]  macro_waddr = bist_sel ? bist_addr[6:0] : waddr;
    wire [6:0]  macro_raddr = bist_sel ? bist_addr[6:0] : raddr;
    wire [63:0] macro_wdata = bist_sel ? {64{bist_data}} : wdata;

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (macro_ren),
        .raddr_in  (macro_raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (macro_wen),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({64{1'b1}})
    );

    // Read compare
    reg bist_access_q;
    reg bist_err_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            bist_access_q <= 1'b0;
            bist_err_q    <= 1'b0;
        end else begin
            bist_access_q <= bist_sel & bist_access;
            bist_err_q    <= bist_cmp & bist_access_q & (rdata != {64{bist_exp}});
        end
    end

    assign bist_err = bist_err_q;

endmodule
