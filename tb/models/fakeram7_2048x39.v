// Behavioural model of the kit's fakeram7_2048x39 macro for the project's own simulations
module fakeram7_2048x39 (
    input             clk,
    input             ce_in,
    input             we_in,
    input      [10:0] addr_in,
    input      [38:0] wd_in,
    output reg [38:0] rd_out
);

    reg [38:0] mem [0:2047];
    integer i;

    // A write replaces the word and returns the old one. Read data is unknown
    // after an idle cycle, and an unknown control corrupts the whole array.
    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            rd_out <= {39{1'bx}};
        end else if ((ce_in !== 1'b1) || (^we_in === 1'bx) || (^addr_in === 1'bx)) begin
            for (i = 0; i < 2048; i = i + 1)
                mem[i] <= {39{1'bx}};
            rd_out <= {39{1'bx}};
        end else begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
    end

endmodule
