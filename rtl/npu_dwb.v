// Decoded-weight buffer of one lane: the two-port regfile and one bias register per half.
module npu_dwb (
    input clk,
    input rst_n,

    input wen,
    input [6:0] waddr,
    input [63:0] wdata,
    input bias_we,
    input bias_half,
    input [23:0] bias_data,

    input ren,
    input [6:0] raddr,
    output [63:0] rdata,
    output [23:0] rd_bias,

    input bist_sel,
    input bist_en,
    input bist_we,
    input [10:0] bist_addr,
    input bist_data,
    input bist_cmp,
    input bist_exp,
    output bist_err
);

    reg [23:0] bias0;
    reg [23:0] bias1;
    reg [23:0] read_bias;

    always @(posedge clk) begin
        if (!rst_n) begin
            bias0 <= 24'd0;
            bias1 <= 24'd0;
            read_bias <= 24'd0;
        end else begin
            if (bias_we & ~bias_half) begin
                bias0 <= bias_data;
            end
            if (bias_we & bias_half) begin
                bias1 <= bias_data;
            end
            if (ren) begin
                read_bias <= raddr[6] ? bias1 : bias0;
            end
        end
    end

    npu_sram_dwb u_sram (
        .clk(clk),
        .rst_n(rst_n),
        .wen(wen),
        .waddr(waddr),
        .wdata(wdata),
        .ren(ren),
        .raddr(raddr),
        .rdata(rdata),
        .bist_sel(bist_sel),
        .bist_en(bist_en),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_cmp(bist_cmp),
        .bist_exp(bist_exp),
        .bist_err(bist_err)
    );

    assign rd_bias = read_bias;

endmodule
