// Expands one compressed filter into a half of the lane's decoded-weight buffer.
// On a start we load the layer table (unless it is still cached), read the
// filter entry, then decode the filter's stream one symbol per cycle. The
// symbol loop only finds the code length and shifts the bit window; the rank,
// codebook lookup and position arithmetic run in the stages behind it, and the
// entries are packed three to a buffer word.
module npu_decoder #(
    parameter LANES = 4,
    parameter LANE = 0
) (
    input clk,
    input rst_n,
    input image_loaded,

    input dec_start,
    input [11:0] dec_table,
    input dec_k3,
    input [6:0] dec_group,
    input dec_half,
    output dec_busy,
    output [7:0] dec_nnz,
    output clk_en,

    output fetch_start,
    output [11:0] fetch_addr,
    output fetch_pop,
    input fetch_valid,
    input [31:0] fetch_data,

    output wen,
    output [6:0] waddr,
    output [63:0] wdata,
    output bias_we,
    output bias_half,
    output [23:0] bias_data
);

    // control state
    reg busy;
    reg phase_table;
    reg phase_entry;
    reg phase_bias;
    reg phase_symbols;
    reg [2:0] table_word;
    reg start_pending;
    reg [11:0] start_addr;
    reg [11:0] entry_addr;
    reg half;
    reg k3;
    reg [7:0] nonzeros;
    reg [7:0] remaining;

    // cached layer table
    reg table_valid;
    reg table_fresh;
    reg [11:0] table_addr;
    reg [127:0] codebook;
    reg [59:0] length_counts;
    reg [3:0] build_step;
    reg [11:0] build_code;
    reg [3:0] build_index;

    // bit window
    reg [63:0] stream_bits;
    reg [6:0] stream_fill;
    reg [5:0] stream_place;
    reg [4:0] stream_skip;

    // symbol stage
    reg s1_symbol;
    reg s1_escape;
    reg s1_zero;
    reg s1_last;
    reg [3:0] s1_run;
    reg [11:0] s1_code;
    reg [11:0] s1_length;
    reg [7:0] position_channel;
    reg [3:0] position_tap;

    // entry stage
    reg s2_valid;
    reg s2_zero;
    reg s2_last;
    reg [3:0] s2_rank;
    reg [7:0] s2_channel;
    reg [3:0] s2_tap;

    // packer and buffer write
    reg [1:0] pack_slot;
    reg [5:0] pack_word;
    reg [62:0] pack_data;
    reg write_q;
    reg write_last;
    reg bias_write;
    reg [23:0] bias_value;
    reg bias_target;

    localparam [8:0] LANE_COUNT = LANES;
    localparam [8:0] LANE_INDEX = LANE;

    // start
    wire start = dec_start & ~busy;
    wire [8:0] filter_index = {2'd0, dec_group} * LANE_COUNT + LANE_INDEX;
    wire [11:0] start_entry_addr = dec_table + 12'd6 + {3'd0, filter_index};
    wire table_hit = table_valid & (dec_table == table_addr);

    // fetch pops
    wire fetch_ready = fetch_valid & ~start_pending;
    wire table_pop = phase_table & fetch_ready;
    wire entry_pop = phase_entry & fetch_ready;
    wire streaming = phase_bias | phase_symbols;
    wire refill = streaming & fetch_ready & (stream_fill <= 7'd32);
    wire build_idle = (build_step == 4'd0);

    // Refill, outside the loop. The word goes in at bit stream_fill, which
    // stream_place holds ready as a shift count (fill + 31). The first word
    // of a stream goes in at minus the start offset, so its leading bits
    // drop off the top.
    wire [94:0] placed_wide = {fetch_data, 63'd0} >> stream_place;
    wire [63:0] bits_in = refill ? (stream_bits | placed_wide[63:0]) : stream_bits;
    wire [6:0] fill_in = refill ? (stream_fill + 7'd32 - {2'd0, stream_skip}) : stream_fill;
    wire [5:0] place_in = refill ? (fill_in[5:0] + 6'd31) : stream_place;

    // table build, one code length per cycle
    wire [4:0] build_count = length_counts[4:0];
    wire [12:0] build_sum = {1'b0, build_code} + {8'd0, build_count};
    wire [12:0] build_cap = 13'd1 << build_step;
    wire [11:0] build_limit = (build_sum > build_cap) ? build_cap[11:0] : build_sum[11:0];

    // symbol loop: length decode against the canonical limits
    wire [3:0] run = stream_bits[63:60];
    wire escape = &run;
    wire [11:0] length_hit;
    wire [10:0] limit_fits;
    wire [47:0] length_offsets;

    genvar n;
    generate
        for (n = 1; n <= 12; n = n + 1) begin : g_length
            reg [3:0] offset;

            always @(posedge clk) begin
                if (!rst_n) begin
                    offset <= 4'd0;
                end else if (build_step == n) begin
                    offset <= build_index - build_code[3:0];
                end
            end

            assign length_offsets[4 * n - 1 -: 4] = offset;
        end

        for (n = 1; n <= 11; n = n + 1) begin : g_limit
            reg [n:0] limit;

            always @(posedge clk) begin
                if (!rst_n) begin
                    limit <= {(n + 1){1'b0}};
                end else if (build_step == n) begin
                    limit <= build_limit[n:0];
                end
            end

            assign limit_fits[n - 1] = ({1'b0, stream_bits[59 -: n]} < limit);
        end
    endgenerate

    // Limits are saturated at 2^n when built, so limit_fits is monotonic in
    // the length and one AND finds the first fit. Whatever fits no shorter
    // length is taken as 12 bits, which also keeps the loop moving on a bad
    // image.
    assign length_hit[0] = limit_fits[0];
    assign length_hit[10:1] = limit_fits[10:1] & ~limit_fits[9:0];
    assign length_hit[11] = ~limit_fits[10];

    wire fill_symbol = (stream_fill >= 7'd16);
    wire fill_bias = (stream_fill >= 7'd24);
    wire symbol_go = phase_symbols & build_idle & fill_symbol;
    wire bias_go = phase_bias & fill_bias;
    wire hold = ~symbol_go & ~bias_go;
    wire last_symbol = symbol_go & ~escape & (remaining == 8'd1);
    wire no_nonzeros = (nonzeros == 8'd0);

    // shift by 4 (escape) or 4 + length
    wire [12:0] shift_select = {length_hit & {12{symbol_go & ~escape}}, symbol_go & escape};

    reg [63:0] bits_next;
    reg [6:0] fill_next;
    reg [5:0] place_next;
    integer j;

    always @* begin
        bits_next = ({64{hold}} & bits_in) | ({64{bias_go}} & (bits_in << 24));
        fill_next = ({7{hold}} & fill_in) | ({7{bias_go}} & (fill_in - 7'd24));
        place_next = ({6{hold}} & place_in) | ({6{bias_go}} & (place_in - 6'd24));
        for (j = 0; j < 13; j = j + 1) begin
            bits_next = bits_next | ({64{shift_select[j]}} & (bits_in << (4 + j)));
            fill_next = fill_next | ({7{shift_select[j]}} & (fill_in - 7'd4 - j[6:0]));
            place_next = place_next | ({6{shift_select[j]}} & (place_in - 6'd4 - j[5:0]));
        end
    end

    // control
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            phase_table <= 1'b0;
            phase_entry <= 1'b0;
            phase_bias <= 1'b0;
            phase_symbols <= 1'b0;
            table_word <= 3'd0;
            start_pending <= 1'b0;
            start_addr <= 12'd0;
            entry_addr <= 12'd0;
            half <= 1'b0;
            k3 <= 1'b0;
            nonzeros <= 8'd0;
            remaining <= 8'd0;
            table_valid <= 1'b0;
            table_fresh <= 1'b0;
            table_addr <= 12'd0;
        end else begin
            start_pending <= 1'b0;

            if (start) begin
                busy <= 1'b1;
                half <= dec_half;
                k3 <= dec_k3;
                entry_addr <= start_entry_addr;
                start_pending <= 1'b1;
                if (table_hit) begin
                    start_addr <= start_entry_addr;
                    phase_entry <= 1'b1;
                end else begin
                    start_addr <= dec_table;
                    phase_table <= 1'b1;
                    table_word <= 3'd0;
                    table_addr <= dec_table;
                end
            end

            if (table_pop) begin
                table_word <= table_word + 3'd1;
                if (table_word == 3'd5) begin
                    phase_table <= 1'b0;
                    phase_entry <= 1'b1;
                    start_pending <= 1'b1;
                    start_addr <= entry_addr;
                end
            end

            if (entry_pop) begin
                phase_entry <= 1'b0;
                phase_bias <= 1'b1;
                nonzeros <= fetch_data[24:17];
                remaining <= fetch_data[24:17];
                start_pending <= 1'b1;
                start_addr <= fetch_data[16:5];
            end

            if (bias_go) begin
                phase_bias <= 1'b0;
                phase_symbols <= ~no_nonzeros;
            end

            if (symbol_go & ~escape) begin
                remaining <= remaining - 8'd1;
            end
            if (last_symbol) begin
                phase_symbols <= 1'b0;
            end

            if (write_q & write_last) begin
                busy <= 1'b0;
            end

            // The table is dropped when the image goes, since a new image
            // can put another table at the same address. A table read or
            // built across a reload is used once and not kept.
            if (!image_loaded) begin
                table_valid <= 1'b0;
                table_fresh <= 1'b0;
            end else if (start & ~table_hit) begin
                table_valid <= 1'b0;
                table_fresh <= 1'b1;
            end else if (build_step == 4'd12) begin
                table_valid <= table_fresh;
            end
        end
    end

    // table words
    always @(posedge clk) begin
        if (!rst_n) begin
            codebook <= 128'd0;
            length_counts <= 60'd0;
            build_step <= 4'd0;
            build_code <= 12'd0;
            build_index <= 4'd0;
        end else begin
            if (table_pop) begin
                case (table_word)
                    3'd0: codebook[31:0] <= fetch_data;
                    3'd1: codebook[63:32] <= fetch_data;
                    3'd2: codebook[95:64] <= fetch_data;
                    3'd3: codebook[127:96] <= fetch_data;
                    3'd4: length_counts[29:0] <= fetch_data[29:0];
                    default: length_counts[59:30] <= fetch_data[29:0];
                endcase
            end

            if (table_pop & (table_word == 3'd5)) begin
                build_step <= 4'd1;
                build_code <= 12'd0;
                build_index <= 4'd0;
            end else if (!build_idle) begin
                build_step <= (build_step == 4'd12) ? 4'd0 : build_step + 4'd1;
                build_code <= {build_limit[10:0], 1'b0};
                build_index <= build_index + build_count[3:0];
                length_counts <= {5'd0, length_counts[59:5]};
            end
        end
    end

    // bit window
    always @(posedge clk) begin
        if (!rst_n) begin
            stream_bits <= 64'd0;
            stream_fill <= 7'd0;
            stream_place <= 6'd31;
            stream_skip <= 5'd0;
        end else if (entry_pop) begin
            stream_bits <= 64'd0;
            stream_fill <= 7'd0;
            stream_place <= 6'd31 - {1'b0, fetch_data[4:0]};
            stream_skip <= fetch_data[4:0];
        end else begin
            stream_bits <= bits_next;
            stream_fill <= fill_next;
            stream_place <= place_next;
            if (refill) begin
                stream_skip <= 5'd0;
            end
        end
    end

    // symbol stage
    always @(posedge clk) begin
        if (!rst_n) begin
            s1_symbol <= 1'b0;
            s1_escape <= 1'b0;
            s1_zero <= 1'b0;
            s1_last <= 1'b0;
            s1_run <= 4'd0;
            s1_code <= 12'd0;
            s1_length <= 12'd0;
        end else begin
            s1_symbol <= symbol_go & ~escape;
            s1_escape <= symbol_go & escape;
            s1_zero <= bias_go & no_nonzeros;
            s1_last <= last_symbol | (bias_go & no_nonzeros);
            if (symbol_go) begin
                s1_run <= run;
                s1_code <= stream_bits[59:48];
                s1_length <= length_hit;
            end else if (bias_go) begin
                // A pruned filter gets one zero weight at the kernel centre.
                s1_run <= k3 ? 4'd4 : 4'd0;
            end
        end
    end

    // rank: low bits of the code plus the length's offset
    reg [3:0] code_low;
    reg [3:0] rank_offset;
    integer m;

    always @* begin
        code_low = {3'd0, s1_code[11]} & {4{s1_length[0]}};
        code_low = code_low | ({2'd0, s1_code[11:10]} & {4{s1_length[1]}});
        code_low = code_low | ({1'd0, s1_code[11:9]} & {4{s1_length[2]}});
        rank_offset = 4'd0;
        for (m = 0; m < 12; m = m + 1) begin
            rank_offset = rank_offset | (length_offsets[4 * m +: 4] & {4{s1_length[m]}});
        end
        for (m = 3; m < 12; m = m + 1) begin
            code_low = code_low | (s1_code[11 - m +: 4] & {4{s1_length[m]}});
        end
    end

    wire [3:0] rank = code_low + rank_offset;

    // position: channel and kernel tap, the tap counted modulo 9 for 3x3
    wire [4:0] step = s1_escape ? 5'd15 : ({1'b0, s1_run} + 5'd1);
    wire [4:0] entry_sum = {1'b0, position_tap} + {1'b0, s1_run};
    wire [4:0] next_sum = {1'b0, position_tap} + step;
    wire [1:0] entry_carry = (entry_sum >= 5'd18) ? 2'd2 : ((entry_sum >= 5'd9) ? 2'd1 : 2'd0);
    wire [1:0] next_carry = (next_sum >= 5'd18) ? 2'd2 : ((next_sum >= 5'd9) ? 2'd1 : 2'd0);
    wire [3:0] entry_tap = entry_sum[3:0] - {entry_carry[0], 3'd0} - {2'd0, entry_carry};
    wire [3:0] next_tap = next_sum[3:0] - {next_carry[0], 3'd0} - {2'd0, next_carry};
    wire [7:0] entry_channel = position_channel + (k3 ? {6'd0, entry_carry} : {3'd0, entry_sum});
    wire [7:0] next_channel = position_channel + (k3 ? {6'd0, next_carry} : {3'd0, next_sum});

    always @(posedge clk) begin
        if (!rst_n) begin
            position_channel <= 8'd0;
            position_tap <= 4'd0;
            s2_valid <= 1'b0;
            s2_zero <= 1'b0;
            s2_last <= 1'b0;
            s2_rank <= 4'd0;
            s2_channel <= 8'd0;
            s2_tap <= 4'd0;
        end else begin
            if (entry_pop) begin
                position_channel <= 8'd0;
                position_tap <= 4'd0;
            end else if (s1_symbol | s1_escape) begin
                position_channel <= next_channel;
                position_tap <= k3 ? next_tap : 4'd0;
            end
            s2_valid <= s1_symbol | s1_zero;
            s2_zero <= s1_zero;
            s2_last <= s1_last;
            if (s1_symbol | s1_zero) begin
                s2_rank <= rank;
                s2_channel <= entry_channel;
                s2_tap <= k3 ? entry_tap : 4'd0;
            end
        end
    end

    // entry: weight from the codebook, tap split into row and column
    wire [7:0] weight = s2_zero ? 8'd0 : codebook[8 * s2_rank +: 8];
    wire [1:0] kernel_row = (s2_tap >= 4'd6) ? 2'd2 : ((s2_tap >= 4'd3) ? 2'd1 : 2'd0);
    wire [1:0] kernel_column = s2_tap[1:0] - {kernel_row[0], 1'b0} - kernel_row;
    wire [20:0] entry = {1'b0, s2_channel, kernel_row, kernel_column, weight};
    wire pack_full = s2_valid & ((pack_slot == 2'd2) | s2_last);

    // Packer: three entries per word, unused slots zero. The word is
    // written from the packing register in the cycle after it fills, and
    // the next entry can replace slot 0 at the same edge because the buffer
    // samples the old value.
    always @(posedge clk) begin
        if (!rst_n) begin
            pack_slot <= 2'd0;
            pack_word <= 6'd0;
            pack_data <= 63'd0;
            write_q <= 1'b0;
            write_last <= 1'b0;
        end else begin
            write_q <= pack_full;
            write_last <= pack_full & s2_last;
            if (entry_pop) begin
                pack_slot <= 2'd0;
                pack_word <= 6'd0;
            end else begin
                if (write_q) begin
                    pack_word <= pack_word + 6'd1;
                end
                if (s2_valid) begin
                    pack_slot <= pack_full ? 2'd0 : pack_slot + 2'd1;
                    case (pack_slot)
                        2'd0: pack_data <= {42'd0, entry};
                        2'd1: pack_data[41:21] <= entry;
                        default: pack_data[62:42] <= entry;
                    endcase
                end
            end
        end
    end

    // bias
    always @(posedge clk) begin
        if (!rst_n) begin
            bias_write <= 1'b0;
            bias_value <= 24'd0;
            bias_target <= 1'b0;
        end else begin
            bias_write <= bias_go;
            if (bias_go) begin
                bias_value <= stream_bits[63:40];
                bias_target <= half;
            end
        end
    end

    assign dec_busy = busy;
    assign dec_nnz = nonzeros;
    assign clk_en = busy | ~build_idle | (table_valid & ~image_loaded);

    assign fetch_start = start_pending;
    assign fetch_addr = start_addr;
    assign fetch_pop = table_pop | entry_pop | refill;

    assign wen = write_q;
    assign waddr = {half, pack_word};
    assign wdata = {1'b0, pack_data};
    assign bias_we = bias_write;
    assign bias_half = bias_target;
    assign bias_data = bias_value;

endmodule
