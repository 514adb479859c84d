// Result buffer and result port: one entry takes a word from every lane at once,
// and the port sends the entry's words from lane 0 upwards.
module npu_result #(
  parameter LANES = 4,
  parameter DEPTH = 2,
  parameter DEPTH_BITS = 1
) (
  input                   clk,
  input                   rst_n,

  input                   push,
  input                   push_first,
  input  [64*LANES-1:0]   push_data,
  output reg              free,

  output reg       [63:0] res_data,
  output reg              res_first,
  output                  res_valid,
  input                   res_ready
);

  // entries
  reg [DEPTH_BITS-1:0] write_ptr;
  reg [DEPTH_BITS-1:0] read_ptr;
  reg            [2:0] lane;
  reg                  valid_q;

  wire [64*LANES*DEPTH-1:0] entry_data;
  wire          [DEPTH-1:0] entry_full;
  wire          [DEPTH-1:0] entry_first;

  wire head_full = entry_full[read_ptr];
  wire load = head_full && (!valid_q || res_ready);
  wire head_done = load && (lane == LANES - 1);

  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      reg [64*LANES-1:0] data;
      reg                full;
      reg                first;

      always @(posedge clk) begin
        if (!rst_n) begin
          data <= {64*LANES{1'b0}};
          full <= 1'b0;
          first <= 1'b0;
        end
        else if (push && write_ptr == index) begin
          data <= push_data;
          full <= 1'b1;
          first <= push_first;
        end
        else if (head_done && read_ptr == index)
          full <= 1'b0;
      end

      assign entry_data[64*LANES*index +: 64*LANES] = data;
      assign entry_full[index] = full;
      assign entry_first[index] = first;
    end
  endgenerate

  // Every push has a reserved entry, so a full one is never written.
  always @(posedge clk) begin
    if (rst_n && push)
      assert (!entry_full[write_ptr]);
  end

  // pointers and port register
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= {DEPTH_BITS{1'b0}};
      read_ptr <= {DEPTH_BITS{1'b0}};
      lane <= 3'd0;
      valid_q <= 1'b0;
      res_data <= 64'd0;
      res_first <= 1'b0;
      free <= 1'b0;
    end
    else begin
      if (push)
        write_ptr <= (write_ptr == DEPTH - 1) ? {DEPTH_BITS{1'b0}} : write_ptr + 1'b1;
      free <= head_done;
      // The data register also loads while the port is empty, to keep
      // res_ready out of the head-entry logic.
      if (!valid_q || res_ready) begin
        res_data <= entry_data[64 * (LANES * read_ptr + lane) +: 64];
        res_first <= entry_first[read_ptr] && (lane == 3'd0);
      end
      if (load) begin
        valid_q <= 1'b1;
        lane <= head_done ? 3'd0 : lane + 3'd1;
        if (head_done)
          read_ptr <= (read_ptr == DEPTH - 1) ? {DEPTH_BITS{1'b0}} : read_ptr + 1'b1;
      end
      else if (res_ready)
        valid_q <= 1'b0;
    end
  end

  assign res_valid = valid_q && rst_n;

endmodule
