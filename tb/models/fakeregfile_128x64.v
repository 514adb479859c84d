// Behavioural model of the kit's fakeregfile_128x64 macro, with the pins of its LEF
module fakeregfile_128x64 (
    input             rclk,
    input             ren_in,
    input      [6:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    reg [63:0] mem [0:127];
    integer i;

    // Write port, bit mask applied
    always @(posedge wclk) begin
        if ((^wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx))) begin
            for (i = 0; i < 128; i = i + 1)
                mem[i] <= {64{1'bx}};
        end else if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read port. Data is unknown after an idle cycle, and also after a read of
    // the word being written on the same edge, because the two clocks are one.
    always @(posedge rclk) begin
        if (ren_in !== 1'b1 || (^raddr_in === 1'bx))
            rdata_out <= {64{1'bx}};
        else if (wen_in === 1'b1 && waddr_in == raddr_in)
            rdata_out <= {64{1'bx}};
        else
            rdata_out <= mem[raddr_in];
    end

endmodule
