// Feature-row bank (fakeram_256x64) with its BIST multiplexer and comparator
module npu_sram_fr (
    input         clk,
    input         rst_n,

    input         ce,
    input         we,
    input  [7:0]  addr,
    input  [63:0] wdata,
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

    // BIST multiplexer, addresses from 256 up left alone
    wire        bist_access = bist_en & (bist_addr[10:8] == 3'b000);
    wire        macro_ce    = bist_sel ? bist_access : ce;
    wire        macro_we    = bist_sel ? bist_we : we;
    wire [7:0]  macro_addr  = bist_sel ? bist_addr[7:0] : addr;
    wire [63:0] macro_wdata = bist_sel ? {64{bist_data}} : wdata;

    fakeram_256x64 u_macro (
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
            bist_access_q <= bist_sel & bist_access;
            bist_err_q    <= bist_cmp & bist_access_q & (rdata != {64{bist_exp}});
        end
    end

    assign bist_err = bist_err_q;

endmodule
