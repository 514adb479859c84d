// Register ring node. Every byte goes from the input register to the output
// register in one ring_clk cycle. A packet for this node leaves marked done, a
// read has its data byte replaced by the register value, and a write is handed
// to the crossing, or dropped with WDROP set while the crossing is busy.
module npu_ring #(
    parameter LANES = 4
) (
    input        ring_clk,
    input        ring_rst_n,

    input  [7:0] ring_in_data,
    input        ring_in_valid,
    output [7:0] ring_out_data,
    output       ring_out_valid,

    output       wr_req,
    output [7:0] wr_addr,
    output [7:0] wr_data,
    input        wr_busy,
    input  [7:0] copy_ctrl,
    input  [5:0] copy_status,
    input  [7:0] copy_ecc,
    input  [7:0] copy_frames
);

    localparam [7:0] ID_VALUE   = 8'h52;
    localparam [3:0] LANE_COUNT = LANES;

    // Quiet period
    // The reset synchronizer accounts for two of the three quiet cycles, and
    // bytes are dropped in the third. The ring master keeps packets out of the
    // quiet period, so a byte taken on the fourth edge is a header.
    reg awake_q;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            awake_q <= 1'b0;
        end else begin
            awake_q <= 1'b1;
        end
    end

    // Input register and byte position
    reg       in_valid_q;
    reg [7:0] in_data_q;
    reg [1:0] in_index_q;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            in_valid_q <= 1'b0;
            in_data_q  <= 8'd0;
            in_index_q <= 2'd0;
        end else begin
            in_valid_q <= ring_in_valid & awake_q;
            in_data_q  <= ring_in_data;
            if (in_valid_q & (in_index_q != 2'd2)) begin
                in_index_q <= in_index_q + 2'd1;
            end else begin
                in_index_q <= 2'd0;
            end
        end
    end

    wire header_byte  = in_valid_q & (in_index_q == 2'd0);
    wire address_byte = in_valid_q & (in_index_q == 2'd1);
    wire data_byte    = in_valid_q & (in_index_q == 2'd2);

    // Header
    wire       done      = in_data_q[7];
    wire       write     = in_data_q[6];
    wire [5:0] hop       = in_data_q[5:0];
    wire       this_node = ~done & (hop == 6'd0);
    wire       mark      = done | this_node;
    wire [7:0] header_out = {mark, write, mark ? hop : hop - 6'd1};

    reg       this_node_q;
    reg       write_q;
    reg [7:0] address_q;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            this_node_q <= 1'b0;
            write_q     <= 1'b0;
            address_q   <= 8'd0;
        end else begin
            if (header_byte) begin
                this_node_q <= this_node;
                write_q     <= write;
            end
            if (address_byte) begin
                address_q <= in_data_q;
            end
        end
    end

    // Writes
    reg wdrop_q;

    assign wr_req  = data_byte & this_node_q & write_q;
    assign wr_addr = address_q;
    assign wr_data = in_data_q;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            wdrop_q <= 1'b0;
        end else if (copy_ctrl[3]) begin
            wdrop_q <= 1'b0;
        end else if (wr_req & wr_busy) begin
            wdrop_q <= 1'b1;
        end
    end

    // Reads
    reg [7:0] read_value;

    always @(*) begin
        case (address_q)
            8'h00:   read_value = ID_VALUE;
            8'h01:   read_value = {4'b0000, LANE_COUNT};
            8'h02:   read_value = copy_ctrl;
            8'h03:   read_value = {1'b0, wdrop_q, copy_status};
            8'h04:   read_value = copy_ecc;
            8'h05:   read_value = copy_frames;
            default: read_value = 8'h00;
        endcase
    end

    wire read_here = data_byte & this_node_q & ~write_q;

    // Output register
    reg       out_valid_q;
    reg [7:0] out_data_q;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            out_valid_q <= 1'b0;
            out_data_q  <= 8'd0;
        end else begin
            out_valid_q <= in_valid_q;
            if (header_byte) begin
                out_data_q <= header_out;
            end else if (read_here) begin
                out_data_q <= read_value;
            end else begin
                out_data_q <= in_data_q;
            end
        end
    end

    assign ring_out_valid = out_valid_q & ring_rst_n;
    assign ring_out_data  = out_data_q;

endmodule
