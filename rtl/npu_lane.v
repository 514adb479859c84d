// MAC lane: eight INT8 products per step into 24-bit saturating accumulators.
// The weight is picked from the lane's decoded-weight buffer word in the cycle
// after the read and delayed until the broadcast activation word reaches the
// operand register. Each accumulator starts from the filter's bias at the first
// step of a word group. The rounding stage acts as the shadow register and takes
// the sums in the cycle after a group's last step, while the next group already
// accumulates.
module npu_lane (
  input             clk,
  input             rst_n,

  input      [63:0] dwb_rdata,
  input      [23:0] dwb_bias,
  input       [1:0] entry_sel,
  input             bias_load,
  input             bias_tag,

  input             step_valid,
  input             step_first,
  input             step_tag,
  input      [63:0] act,

  input       [4:0] quant_shift,
  input             quant_relu,

  output reg [63:0] out_word
);

  // buffer read to operand register: cycles 2 to 8 of the weight path
  localparam DELAY = 7;

  // weight select and bias capture
  wire [7:0] weight_read = (entry_sel == 2'd2) ? dwb_rdata[49:42] :
                           (entry_sel == 2'd1) ? dwb_rdata[28:21] :
                                                 dwb_rdata[7:0];

  reg [8*DELAY-1:0] weight_pipe;
  reg        [23:0] bias_even;
  reg        [23:0] bias_odd;

  always @(posedge clk) begin
    if (!rst_n) begin
      weight_pipe <= {8*DELAY{1'b0}};
      bias_even <= 24'd0;
      bias_odd <= 24'd0;
    end
    else begin
      weight_pipe <= {weight_pipe[8*DELAY-9:0], weight_read};
      if (bias_load && !bias_tag)
        bias_even <= dwb_bias;
      if (bias_load && bias_tag)
        bias_odd <= dwb_bias;
    end
  end

  // operand register
  reg        op_valid;
  reg        op_first;
  reg        op_tag;
  reg [63:0] op_act;
  reg  [7:0] op_weight;

  always @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_tag <= 1'b0;
      op_act <= 64'd0;
      op_weight <= 8'd0;
    end
    else begin
      op_valid <= step_valid;
      op_first <= step_first;
      op_tag <= step_tag;
      op_act <= act;
      op_weight <= weight_pipe[8*DELAY-1:8*DELAY-8];
    end
  end

  // multiply
  reg          mul_valid;
  reg          mul_first;
  reg          mul_tag;
  reg  [127:0] product;
  wire [127:0] product_next;

  genvar pixel;
  generate
    for (pixel = 0; pixel < 8; pixel = pixel + 1) begin : g_mul
      wire signed  [7:0] activation = op_act[8*pixel+7:8*pixel];
      wire signed  [7:0] weight = op_weight;
      wire signed [15:0] term = activation * weight;
      assign product_next[16*pixel+15:16*pixel] = term;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
      mul_first <= 1'b0;
      mul_tag <= 1'b0;
      product <= 128'd0;
    end
    else begin
      mul_valid <= op_valid;
      mul_first <= op_first;
      mul_tag <= op_tag;
      product <= product_next;
    end
  end

  // saturating accumulate
  wire  [23:0] bias = mul_tag ? bias_odd : bias_even;
  reg  [191:0] acc;
  wire [191:0] acc_next;

  generate
    for (pixel = 0; pixel < 8; pixel = pixel + 1) begin : g_acc
      wire [23:0] start = mul_first ? bias : acc[24*pixel+23:24*pixel];
      wire [15:0] term = product[16*pixel+15:16*pixel];
      wire [24:0] sum = {start[23], start} + {{9{term[15]}}, term};
      wire        high = !sum[24] && sum[23];
      wire        low = sum[24] && !sum[23];
      assign acc_next[24*pixel+23:24*pixel] = high ? 24'h7fffff :
                                              low  ? 24'h800000 :
                                                     sum[23:0];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      acc <= 192'd0;
    else if (mul_valid)
      acc <= acc_next;
  end

  // requantize settings, decoded a cycle ahead of the rounding add
  wire [22:0] round_bit = 23'd1 << (quant_shift - 5'd1);
  reg  [22:0] round_add;
  reg   [4:0] round_shift;
  reg         round_relu;

  always @(posedge clk) begin
    if (!rst_n) begin
      round_add <= 23'd0;
      round_shift <= 5'd0;
      round_relu <= 1'b0;
    end
    else begin
      round_add <= (quant_shift == 5'd0) ? 23'd0 : round_bit;
      round_shift <= quant_shift;
      round_relu <= quant_relu;
    end
  end

  // requantize: rounding add
  reg  [199:0] rounded;
  reg    [4:0] rounded_shift;
  reg          rounded_relu;
  wire [199:0] rounded_next;

  generate
    for (pixel = 0; pixel < 8; pixel = pixel + 1) begin : g_round
      wire [23:0] sum = acc[24*pixel+23:24*pixel];
      assign rounded_next[25*pixel+24:25*pixel] = {sum[23], sum} + {2'b00, round_add};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      rounded <= 200'd0;
      rounded_shift <= 5'd0;
      rounded_relu <= 1'b0;
    end
    else begin
      rounded <= rounded_next;
      rounded_shift <= round_shift;
      rounded_relu <= round_relu;
    end
  end

  // requantize: shift, clamp, ReLU
  wire [63:0] out_next;

  generate
    for (pixel = 0; pixel < 8; pixel = pixel + 1) begin : g_clamp
      wire signed [24:0] sum = rounded[25*pixel+24:25*pixel];
      wire        [24:0] value = sum >>> rounded_shift;
      wire               above = !value[24] && (value[23:7] != 17'd0);
      wire               below = value[24] && (value[23:7] != 17'h1ffff);
      wire         [7:0] clamped = above ? 8'h7f :
                                   below ? 8'h80 :
                                           value[7:0];
      assign out_next[8*pixel+7:8*pixel] = (rounded_relu && clamped[7]) ? 8'h00 : clamped;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      out_word <= 64'd0;
    else
      out_word <= out_next;
  end

endmodule
