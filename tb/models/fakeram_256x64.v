// Behavioural model of the kit's fakeram_256x64 macro for the project's own simulations
module fakeram_256x64 (
    input             clk,
    input             ce_in,
    input             we_in,
    input      [7:0]  addr_in,
    input      [63:0] wd_in,
    output reg [63:0] rd_out
);

    reg [63:0] mem [0:255];
    integer i;

    // A write replaces the word and returns the old one. Read data is unknown
    // after an idle cycle, and an unknown control corrupts the whole array.
    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            rd_out <= {64{1'bx}};
        end else if ((ce_in !== 1'b1) || (^we_in === 1'bx) || (^addr_in === 1'bx)) begin
            for (i = 0; i < 256; i = i + 1)
                mem[i] <= {64{1'bx}};
            rd_out <= {64{1'bx}};
        end else begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
    end

endmodule
