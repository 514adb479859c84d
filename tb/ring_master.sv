`timescale 1ns / 1ps

// Register ring master and byte checker for the one node under test
module ring_master (
  input  wire       ring_clk,
  input  wire       ring_rst_n,
  output reg  [7:0] ring_in_data,
  output reg        ring_in_valid,
  input  wire [7:0] ring_out_data,
  input  wire       ring_out_valid
);

  localparam SLOTS = 16;

  integer   edges;
  integer   errors;
  integer   last_write_edge;
  integer   slot;
  integer   index;
  reg [7:0] expect_data [0:SLOTS-1];
  reg       expect_valid [0:SLOTS-1];
  reg       expect_read [0:SLOTS-1];
  reg [7:0] read_value;
  reg       read_seen;
  reg       reset_seen;
  realtime  last_edge_time;

  initial begin
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    edges = 0;
    errors = 0;
    last_write_edge = -100;
    read_value = 8'h00;
    read_seen = 1'b0;
    reset_seen = 1'b0;
    last_edge_time = 0.0;
    for (index = 0; index < SLOTS; index = index + 1) begin
      expect_data[index] = 8'h00;
      expect_valid[index] = 1'b0;
      expect_read[index] = 1'b0;
    end
  end

  task fail(input string message);
    begin
      if (errors < 40)
        $display("BENCH FAIL ring at %t: %s", $realtime, message);
      errors = errors + 1;
    end
  endtask

  // A reset loses every byte still inside the node.
  always @(negedge ring_rst_n) begin
    reset_seen = 1'b1;
    for (index = 0; index < SLOTS; index = index + 1)
      expect_valid[index] = 1'b0;
  end

  // output bytes against the schedule
  always @(posedge ring_clk) begin
    edges = edges + 1;
    last_edge_time = $realtime;
    slot = edges % SLOTS;

    if ((!ring_rst_n || reset_seen) && ring_out_valid)
      fail("ring_out_valid high at a ring_clk edge during ring reset");
    else if (ring_out_valid) begin
      if (!expect_valid[slot])
        fail($sformatf("unexpected byte 0x%02h on ring_out", ring_out_data));
      else if (expect_read[slot]) begin
        read_value = ring_out_data;
        read_seen = 1'b1;
      end
      else if (ring_out_data !== expect_data[slot])
        fail($sformatf("ring_out byte 0x%02h, expected 0x%02h", ring_out_data, expect_data[slot]));
    end
    else if (expect_valid[slot])
      fail($sformatf("byte 0x%02h did not leave on ring_out one cycle after it arrived", expect_data[slot]));

    expect_valid[slot] = 1'b0;
    reset_seen = !ring_rst_n;
  end

  // Requests are served by one process, so that a caller holds only a
  // few lines of code (Verilator copies a task into every call site).
  localparam OP_BYTE   = 0;
  localparam OP_IDLE   = 1;
  localparam OP_SETTLE = 2;
  localparam OP_PACKET = 3;
  localparam OP_READ   = 4;
  localparam OP_WRITE  = 5;

  reg       busy;
  integer   op;
  reg [7:0] op_head;
  reg [7:0] op_address;
  reg [7:0] op_data;
  reg [7:0] op_expected;
  reg       op_check;
  reg       op_is_read;

  task request(input integer code);
    begin
      op = code;
      busy = 1'b1;
      wait (!busy);
    end
  endtask

  // One byte, driven at the falling edge. The node takes it at the next
  // rising edge and the byte leaves one cycle later, so the bench sees it
  // two edges after the node took it.
  task send_byte(input [7:0] value, input check, input [7:0] expected, input is_read);
    begin
      op_data = value;
      op_check = check;
      op_expected = expected;
      op_is_read = is_read;
      request(OP_BYTE);
    end
  endtask

  task idle;
    request(OP_IDLE);
  endtask

  // stop driving at once, for a packet cut by a reset
  task cut;
    begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end
  endtask

  // wait until the last scheduled byte has been judged
  task settle;
    request(OP_SETTLE);
  endtask

  // Three bytes on consecutive cycles. With check clear the node must not
  // take the packet (quiet period), so nothing may leave.
  task packet(input [7:0] head, input [7:0] address, input [7:0] data, input check);
    begin
      op_head = head;
      op_address = address;
      op_data = data;
      op_check = check;
      request(OP_PACKET);
    end
  endtask

  task read(input [7:0] address, output [7:0] value);
    begin
      op_address = address;
      request(OP_READ);
      value = read_value;
    end
  endtask

  // Writes start exactly eight cycles apart at the closest.
  task write(input [7:0] address, input [7:0] value);
    begin
      op_address = address;
      op_data = value;
      request(OP_WRITE);
    end
  endtask

  task drive_byte(input [7:0] value, input check, input [7:0] expected, input is_read);
    integer target;
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = value;
      target = (edges + 3) % SLOTS;
      if (check) begin
        expect_valid[target] = 1'b1;
        expect_data[target] = expected;
        expect_read[target] = is_read;
      end
    end
  endtask

  task drive_idle;
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end
  endtask

  task drive_packet(input [7:0] head, input [7:0] address, input [7:0] data, input check);
    reg [7:0] head_out;
    reg       for_node;
    begin
      for_node = !head[7] && head[5:0] == 6'd0;
      if (head[7])
        head_out = head;
      else if (for_node)
        head_out = {1'b1, head[6], 6'd0};
      else
        head_out = {head[7:6], head[5:0] - 6'd1};
      drive_byte(head, check, head_out, 1'b0);
      if (for_node && head[6] && check)
        last_write_edge = edges + 1;
      drive_byte(address, check, address, 1'b0);
      drive_byte(data, check, data, for_node && !head[6]);
    end
  endtask

  initial begin
    busy = 1'b0;
    op = OP_IDLE;
    forever begin
      wait (busy);
      case (op)
        OP_BYTE:
          drive_byte(op_data, op_check, op_expected, op_is_read);
        OP_IDLE:
          drive_idle;
        OP_SETTLE:
          repeat (3) @(negedge ring_clk);
        OP_PACKET:
          drive_packet(op_head, op_address, op_data, op_check);
        OP_READ: begin
          read_seen = 1'b0;
          drive_packet(8'h00, op_address, 8'h5a, 1'b1);
          drive_idle;
          repeat (3) @(negedge ring_clk);
          if (!read_seen)
            fail($sformatf("no answer to a read of address 0x%02h", op_address));
        end
        default: begin
          @(negedge ring_clk);
          while (edges + 2 - last_write_edge < 8)
            @(negedge ring_clk);
          drive_packet(8'h40, op_address, op_data, 1'b1);
          drive_idle;
          repeat (3) @(negedge ring_clk);
        end
      endcase
      busy = 1'b0;
    end
  end

endmodule
