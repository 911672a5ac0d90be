// Ring register access

// Drive the ring inputs half a period ahead of the edge that takes them
task automatic ring_edge(input logic shift, input logic capture, input logic update, input logic data_in,
                         output logic seen);
  @(negedge clk_ring);
  seen = ring_out;
  ring_shift = shift;
  ring_capture = capture;
  ring_update = update;
  ring_in = data_in;
endtask

task automatic ring_idle();
  logic seen;
  ring_edge(1'b0, 1'b0, 1'b0, 1'b0, seen);
endtask

// Shift in {write, address, data}, data bit 0 first
task automatic ring_load(input logic write, input logic [6:0] address, input logic [31:0] data);
  logic [39:0] command;
  logic        seen;
  command = {write, address, data};
  for (int index = 0; index < 40; index++) begin
    ring_edge(1'b1, 1'b0, 1'b0, command[index], seen);
  end
endtask

task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
  logic seen;
  ring_load(1'b1, address, data);
  ring_edge(1'b0, 1'b0, 1'b1, 1'b0, seen);
  ring_idle();
endtask

// Capture the register, then take ring_out ahead of each of 32 shifts
task automatic ring_read(input logic [6:0] address, output logic [31:0] value);
  logic seen;
  ring_load(1'b0, address, 32'h0);
  ring_edge(1'b0, 1'b1, 1'b0, 1'b0, seen);
  for (int index = 0; index < 32; index++) begin
    ring_edge(1'b1, 1'b0, 1'b0, 1'b0, seen);
    value[index] = seen;
  end
  ring_idle();
endtask
