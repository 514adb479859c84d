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

  // The head entry feeds the port stage a word at a time while the skid
  // register is empty, so res_ready never reaches the entry logic.
  reg skid_valid;

  wire head_full = entry_full[read_ptr];
  wire load = head_full && !skid_valid;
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

  wire [63:0] head_word = entry_data[64 * (LANES * read_ptr + lane) +: 64];
  wire        head_first = entry_first[read_ptr] && (lane == 3'd0);

  // pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= {DEPTH_BITS{1'b0}};
      read_ptr <= {DEPTH_BITS{1'b0}};
      lane <= 3'd0;
      free <= 1'b0;
    end
    else begin
      if (push)
        write_ptr <= (write_ptr == DEPTH - 1) ? {DEPTH_BITS{1'b0}} : write_ptr + 1'b1;
      free <= head_done;
      if (load) begin
        lane <= head_done ? 3'd0 : lane + 3'd1;
        if (head_done)
          read_ptr <= (read_ptr == DEPTH - 1) ? {DEPTH_BITS{1'b0}} : read_ptr + 1'b1;
      end
    end
  end

  // Port register and skid register. A word that arrives while the port
  // holds an untaken word waits in the skid register, and res_ready only
  // selects between hold, skid and the new word.
  reg  [63:0] skid_data;
  reg         skid_first;
  wire        port_free = !valid_q || res_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      res_data <= 64'd0;
      res_first <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= 64'd0;
      skid_first <= 1'b0;
    end
    else if (port_free) begin
      if (skid_valid) begin
        res_data <= skid_data;
        res_first <= skid_first;
        valid_q <= 1'b1;
        skid_valid <= 1'b0;
      end
      else begin
        res_data <= head_word;
        res_first <= head_first;
        valid_q <= load;
      end
    end
    else if (load) begin
      skid_valid <= 1'b1;
      skid_data <= head_word;
      skid_first <= head_first;
    end
  end

  assign res_valid = valid_q && rst_n;

endmodule
