// Weight-store fetch: the decoders' prefetch streams and the descriptor reader
// share the two banks, each with its own round robin. A requester never has
// more than one word waiting for a grant, and both banks have the same
// latency, so its words come back in address order. Read data is registered
// at the macro, then corrected (SECDED) and written into the requester's FIFO.
module npu_wfetch #(
    parameter LANES = 4
) (
    input clk,
    input rst_n,
    input image_loaded,
    input [12:0] image_words,

    input desc_req,
    input [11:0] desc_addr,
    output desc_gnt,
    output desc_rvalid,
    output [31:0] desc_rdata,

    input [LANES-1:0] fetch_start,
    input [12*LANES-1:0] fetch_addr,
    input [LANES-1:0] fetch_pop,
    output [LANES-1:0] fetch_valid,
    output [32*LANES-1:0] fetch_data,

    output [1:0] bank_re,
    output [21:0] bank_raddr,
    input [77:0] bank_rdata,

    output ecc_corr,
    output ecc_ded
);

    localparam REQUESTERS = LANES + 1;
    localparam DESCRIPTOR = LANES;

    // Extended Hamming (39,32): data bit i sits at code position
    // DATA_POSITION[i], the check bits at positions 1 to 32, and bit 38 is
    // the parity of all 38 others. The load port's encoder uses the same table.
    localparam [191:0] DATA_POSITION = {
        6'd38, 6'd37, 6'd36, 6'd35, 6'd34, 6'd33, 6'd31, 6'd30,
        6'd29, 6'd28, 6'd27, 6'd26, 6'd25, 6'd24, 6'd23, 6'd22,
        6'd21, 6'd20, 6'd19, 6'd18, 6'd17, 6'd15, 6'd14, 6'd13,
        6'd12, 6'd11, 6'd10, 6'd9, 6'd7, 6'd6, 6'd5, 6'd3
    };

    wire [REQUESTERS-1:0] request;
    wire [12*REQUESTERS-1:0] request_addr;
    wire [2*REQUESTERS-1:0] grant;
    wire [1:0] return_valid;
    wire [5:0] return_tag;
    wire [63:0] return_data;
    wire [1:0] return_single;
    wire [1:0] return_double;

    // bank pipelines
    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            reg [REQUESTERS-1:0] priority_mask;
            reg access_valid;
            reg [10:0] access_addr;
            reg [2:0] access_tag;
            reg output_valid;
            reg output_zero;
            reg [2:0] output_tag;
            reg raw_valid;
            reg raw_zero;
            reg [2:0] raw_tag;
            reg [38:0] raw_data;

            // round robin
            wire [REQUESTERS-1:0] bank_match;
            genvar r;
            for (r = 0; r < REQUESTERS; r = r + 1) begin : g_match
                assign bank_match[r] = (request_addr[12 * r] == b);
            end

            wire [REQUESTERS-1:0] bank_request = request & bank_match & {REQUESTERS{image_loaded}};
            wire [REQUESTERS-1:0] upper = bank_request & priority_mask;
            wire [REQUESTERS-1:0] upper_pick = upper & (~upper + 1'b1);
            wire [REQUESTERS-1:0] lowest_pick = bank_request & (~bank_request + 1'b1);
            wire [REQUESTERS-1:0] pick = (|upper) ? upper_pick : lowest_pick;

            reg [2:0] pick_tag;
            reg [10:0] pick_addr;
            integer i;

            always @* begin
                pick_tag = 3'd0;
                pick_addr = 11'd0;
                for (i = 0; i < REQUESTERS; i = i + 1) begin
                    pick_tag = pick_tag | ({3{pick[i]}} & i[2:0]);
                    pick_addr = pick_addr | ({11{pick[i]}} & request_addr[12 * i + 1 +: 11]);
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    priority_mask <= {REQUESTERS{1'b0}};
                    access_valid <= 1'b0;
                    access_addr <= 11'd0;
                    access_tag <= 3'd0;
                    output_valid <= 1'b0;
                    output_zero <= 1'b0;
                    output_tag <= 3'd0;
                    raw_valid <= 1'b0;
                    raw_zero <= 1'b0;
                    raw_tag <= 3'd0;
                    raw_data <= 39'd0;
                end else begin
                    access_valid <= |bank_request;
                    if (|bank_request) begin
                        priority_mask <= ~((pick << 1) - 1'b1);
                        access_addr <= pick_addr;
                        access_tag <= pick_tag;
                    end

                    // Words past the image are returned as zero with no
                    // ECC event, because the store there holds no valid code.
                    output_valid <= access_valid;
                    output_tag <= access_tag;
                    output_zero <= ({1'b0, access_addr, b == 1} >= image_words);

                    raw_valid <= output_valid;
                    raw_tag <= output_tag;
                    raw_zero <= output_zero;
                    if (output_valid) begin
                        raw_data <= bank_rdata[39 * b +: 39];
                    end
                end
            end

            // correct
            reg [5:0] syndrome;
            integer k;

            always @* begin
                syndrome = raw_data[37:32];
                for (k = 0; k < 32; k = k + 1) begin
                    syndrome = syndrome ^ ({6{raw_data[k]}} & DATA_POSITION[6 * k +: 6]);
                end
            end

            wire parity_error = ^raw_data;
            wire position_valid = (syndrome <= 6'd38);
            wire [31:0] flip;
            for (r = 0; r < 32; r = r + 1) begin : g_flip
                assign flip[r] = parity_error & (syndrome == DATA_POSITION[6 * r +: 6]);
            end

            wire event_enable = raw_valid & ~raw_zero;
            assign return_valid[b] = raw_valid;
            assign return_tag[3 * b +: 3] = raw_tag;
            assign return_data[32 * b +: 32] = raw_zero ? 32'd0 : (raw_data[31:0] ^ flip);
            assign return_single[b] = event_enable & parity_error & position_valid;
            assign return_double[b] = event_enable & (parity_error ? ~position_valid : (syndrome != 6'd0));
            assign grant[REQUESTERS * b +: REQUESTERS] = pick;
            assign bank_re[b] = access_valid;
            assign bank_raddr[11 * b +: 11] = access_addr;
        end
    endgenerate

    // decoder streams
    genvar d;
    generate
        for (d = 0; d < LANES; d = d + 1) begin : g_stream
            reg active;
            reg [11:0] next_addr;
            reg [2:0] inflight;
            reg [2:0] discard;
            reg [2:0] stored;
            reg [127:0] slots;

            wire granted = grant[d] | grant[REQUESTERS + d];
            wire hit0 = return_valid[0] & (return_tag[2:0] == d);
            wire hit1 = return_valid[1] & (return_tag[5:3] == d);
            wire returned = hit0 | hit1;
            wire [31:0] word = hit0 ? return_data[31:0] : return_data[63:32];
            wire keep = returned & (discard == 3'd0);
            wire pop = fetch_pop[d] & (stored != 3'd0);
            wire [2:0] inflight_next = inflight + {2'd0, granted} - {2'd0, returned};
            wire [3:0] used = {1'b0, stored} + {1'b0, inflight};

            // The FIFO shifts toward slot 0, so the decoder reads a register.
            wire [1:0] write_slot = stored[1:0] - {1'b0, pop};
            wire [159:0] slots_after_pop = {32'd0, slots};
            integer e;

            always @(posedge clk) begin
                if (!rst_n) begin
                    active <= 1'b0;
                    next_addr <= 12'd0;
                    inflight <= 3'd0;
                    discard <= 3'd0;
                    stored <= 3'd0;
                    slots <= 128'd0;
                end else begin
                    inflight <= inflight_next;
                    if (granted) begin
                        next_addr <= next_addr + 12'd1;
                    end

                    // A restart drops the FIFO, and every word still in
                    // flight is discarded when it returns.
                    if (fetch_start[d]) begin
                        active <= 1'b1;
                        next_addr <= fetch_addr[12 * d +: 12];
                        discard <= inflight_next;
                        stored <= 3'd0;
                    end else begin
                        if (returned & ~keep) begin
                            discard <= discard - 3'd1;
                        end
                        for (e = 0; e < 4; e = e + 1) begin
                            if (keep & (write_slot == e[1:0])) begin
                                slots[32 * e +: 32] <= word;
                            end else if (pop) begin
                                slots[32 * e +: 32] <= slots_after_pop[32 * e + 32 +: 32];
                            end
                        end
                        stored <= stored + {2'd0, keep} - {2'd0, pop};
                    end
                end
            end

            assign request[d] = active & (used < 4'd4);
            assign request_addr[12 * d +: 12] = next_addr;
            assign fetch_valid[d] = (stored != 3'd0);
            assign fetch_data[32 * d +: 32] = slots[31:0];
        end
    endgenerate

    // descriptor port
    reg desc_pending;
    reg [11:0] desc_pending_addr;
    reg desc_return;
    reg [31:0] desc_word;

    wire desc_granted = grant[DESCRIPTOR] | grant[REQUESTERS + DESCRIPTOR];
    wire desc_hit0 = return_valid[0] & (return_tag[2:0] == DESCRIPTOR);
    wire desc_hit1 = return_valid[1] & (return_tag[5:3] == DESCRIPTOR);

    always @(posedge clk) begin
        if (!rst_n) begin
            desc_pending <= 1'b0;
            desc_pending_addr <= 12'd0;
            desc_return <= 1'b0;
            desc_word <= 32'd0;
        end else begin
            if (desc_req & ~desc_pending) begin
                desc_pending <= 1'b1;
                desc_pending_addr <= desc_addr;
            end else if (desc_granted) begin
                desc_pending <= 1'b0;
            end
            desc_return <= desc_hit0 | desc_hit1;
            if (desc_hit0 | desc_hit1) begin
                desc_word <= desc_hit0 ? return_data[31:0] : return_data[63:32];
            end
        end
    end

    assign request[DESCRIPTOR] = desc_pending;
    assign request_addr[12 * DESCRIPTOR +: 12] = desc_pending_addr;
    assign desc_gnt = ~desc_pending;
    assign desc_rvalid = desc_return;
    assign desc_rdata = desc_word;

    // ECC events
    // Both banks can correct a word in one cycle, so the second pulse waits
    // in a backlog. It saturates at 255 like the count it feeds.
    reg [7:0] correction_backlog;
    reg correction_pulse;
    reg double_pulse;

    wire [8:0] correction_total = {1'b0, correction_backlog} + {8'd0, return_single[0]} + {8'd0, return_single[1]};
    wire correction_emit = (correction_total != 9'd0);
    wire [8:0] correction_left = correction_total - {8'd0, correction_emit};

    always @(posedge clk) begin
        if (!rst_n) begin
            correction_backlog <= 8'd0;
            correction_pulse <= 1'b0;
            double_pulse <= 1'b0;
        end else begin
            correction_backlog <= correction_left[8] ? 8'd255 : correction_left[7:0];
            correction_pulse <= correction_emit;
            double_pulse <= |return_double;
        end
    end

    assign ecc_corr = correction_pulse;
    assign ecc_ded = double_pulse;

endmodule
