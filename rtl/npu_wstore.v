// Weight store: two banks, word address bit 0 selecting the bank.
module npu_wstore (
    input clk,
    input rst_n,

    input store_we,
    input [11:0] store_addr,
    input [38:0] store_wdata,

    input [1:0] bank_re,
    input [21:0] bank_raddr,
    output [77:0] bank_rdata,

    input bist_sel,
    input bist_en,
    input bist_we,
    input [10:0] bist_addr,
    input bist_data,
    input bist_cmp,
    input bist_exp,
    output [1:0] bist_err
);

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            wire write = store_we & (store_addr[0] == b);

            // No access while in reset: the request registers are cleared
            // only at the first reset edge.
            wire enable = rst_n & (write | bank_re[b]);
            wire [10:0] addr = write ? store_addr[11:1] : bank_raddr[11 * b +: 11];

            npu_sram_ws u_sram (
                .clk(clk),
                .rst_n(rst_n),
                .ce(enable),
                .we(write),
                .addr(addr),
                .wdata(store_wdata),
                .rdata(bank_rdata[39 * b +: 39]),
                .bist_sel(bist_sel),
                .bist_en(bist_en),
                .bist_we(bist_we),
                .bist_addr(bist_addr),
                .bist_data(bist_data),
                .bist_cmp(bist_cmp),
                .bist_exp(bist_exp),
                .bist_err(bist_err[b])
            );
        end
    endgenerate

endmodule
