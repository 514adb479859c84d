// Weight-store bank (fakeram7_2048x39) with its BIST multiplexer and comparator
module npu_sram_ws (
    input         clk,
    input         rst_n,

    input         ce,
    input         we,
    input  [10:0] addr,
    input  [38:0] wdata,
    output [38:0] rdata,

    input         bist_sel,
    input         bist_en,
    input         bist_we,
    input  [10:0] bist_addr,
    input         bist_data,
    input         bist_cmp,
    input         bist_exp,
    output        bist_err
);

    // BIST multiplexer
    wire        macro_ce    = bist_sel ? bist_en : ce;
    wire        macro_we    = bist_sel ? bist_we : we;
    wire [10:0] macro_addr  = bist_sel ? bist_addr : addr;
    wire [38:0] macro_wdata = bist_sel ? {39{bist_data}} : wdata;

    fakeram7_2048x39 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (rdata)
    );

    // Read compare
    reg bist_access_q;
    reg bist_err_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            bist_access_q <= 1'b0;
            bist_err_q    <= 1'b0;
        end else begin
            bist_access_q <= bist_sel & bist_en;
            bist_err_q    <= bist_cmp & bist_access_q & (rdata != {39{bist_exp}});
        end
    end

    assign bist_err = bist_err_q;

endmodule
