// Weight-load port: takes the image words, adds SECDED check bits and writes the weight store.
module npu_wload (
    input clk,
    input rst_n,

    input [31:0] wld_data,
    input wld_first,
    input wld_valid,
    output wld_ready,

    input engine_busy,
    input ecc_inj1,
    input ecc_inj2,

    output image_loaded,
    output [12:0] image_words,

    output store_we,
    output [11:0] store_addr,
    output [38:0] store_wdata
);

    // Same code as the fetch side's decoder: data bit i at code position
    // DATA_POSITION[i], check bits at positions 1 to 32, bit 38 overall parity.
    localparam [191:0] DATA_POSITION = {
        6'd38, 6'd37, 6'd36, 6'd35, 6'd34, 6'd33, 6'd31, 6'd30,
        6'd29, 6'd28, 6'd27, 6'd26, 6'd25, 6'd24, 6'd23, 6'd22,
        6'd21, 6'd20, 6'd19, 6'd18, 6'd17, 6'd15, 6'd14, 6'd13,
        6'd12, 6'd11, 6'd10, 6'd9, 6'd7, 6'd6, 6'd5, 6'd3
    };

    // port registers
    reg [31:0] port_data;
    reg port_first;
    reg port_valid;
    reg ready;
    reg ready_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_data <= 32'd0;
            port_first <= 1'b0;
            port_valid <= 1'b0;
            ready <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            port_data <= wld_data;
            port_first <= wld_first;
            port_valid <= wld_valid;
            ready <= ~engine_busy;
            ready_seen <= ready;
        end
    end

    wire taken = port_valid & ready_seen;
    wire begin_load = taken & port_first;

    // load sequence
    reg loading;
    reg loaded;
    reg [12:0] words;
    reg [12:0] words_left;
    reg [11:0] next_addr;

    reg write;
    reg write_last;
    reg [11:0] write_addr;
    reg [38:0] write_data;

    wire accept = begin_load | (taken & loading);
    wire [12:0] left_after_first = port_data[12:0] - 13'd1;
    wire last_word = begin_load ? (port_data[12:1] == 12'd0) : (words_left == 13'd1);

    // encode
    reg [5:0] check;
    integer i;

    always @* begin
        check = 6'd0;
        for (i = 0; i < 32; i = i + 1) begin
            check = check ^ ({6{port_data[i]}} & DATA_POSITION[6 * i +: 6]);
        end
    end

    wire parity = ^{check, port_data};
    wire [31:0] injected = port_data ^ {30'd0, ecc_inj2, ecc_inj1 | ecc_inj2};

    always @(posedge clk) begin
        if (!rst_n) begin
            loading <= 1'b0;
            loaded <= 1'b0;
            words <= 13'd0;
            words_left <= 13'd0;
            next_addr <= 12'd0;
            write <= 1'b0;
            write_last <= 1'b0;
            write_addr <= 12'd0;
            write_data <= 39'd0;
        end else begin
            write <= accept;
            write_last <= accept & last_word;
            if (accept) begin
                write_addr <= begin_load ? 12'd0 : next_addr;
                write_data <= {parity, check, injected};
                loading <= ~last_word;
            end

            if (begin_load) begin
                words <= port_data[12:0];
                words_left <= left_after_first;
                next_addr <= 12'd1;
            end else if (accept) begin
                words_left <= words_left - 13'd1;
                next_addr <= next_addr + 12'd1;
            end

            if (begin_load) begin
                loaded <= 1'b0;
            end else if (write & write_last) begin
                loaded <= 1'b1;
            end
        end
    end

    // The flag drops in the cycle the first word is taken, one cycle before
    // its write, so the fetch side issues no read that could meet the write.
    assign image_loaded = loaded & ~begin_load;
    assign image_words = words;
    assign wld_ready = ready & rst_n;

    assign store_we = write;
    assign store_addr = write_addr;
    assign store_wdata = write_data;

endmodule
