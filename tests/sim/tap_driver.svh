// TAP master tasks for the netlist testbenches

// Opcodes of the scan shift and BIST runs. The tap run takes every opcode
// from the BSDL.
localparam logic [3:0] SCAN = 4'b1000;
localparam logic [3:0] BIST_START = 4'b1001;
localparam logic [3:0] BIST_STATUS = 4'b1010;

// tms and tdi change on the falling edge, and tdo, which the TAP drives from
// the falling edge, is read at the rising edge
task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
  @(negedge tck);
  tms = tms_value;
  tdi = tdi_value;
  @(posedge tck);
  tdo_value = tdo;
endtask

task automatic tap_move(input logic tms_value, input int cycles = 1);
  logic ignored;
  repeat (cycles) tap_cycle(tms_value, 1'b0, ignored);
endtask

// From Run-Test/Idle through Shift, LENGTH bits of DATA in, back to Run-Test/Idle
task automatic tap_shift(input bit instruction, input int length, input logic [511:0] data,
                         output logic [511:0] captured);
  captured = 'x;
  tap_move(1'b1);
  if (instruction) begin
    tap_move(1'b1);
  end
  tap_move(1'b0, 2);
  for (int index = 0; index < length; index++) begin
    tap_cycle(index == length - 1, data[index], captured[index]);
  end
  tap_move(1'b1);
  tap_move(1'b0);
endtask

task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
  logic [511:0] wide;
  tap_shift(1'b1, 4, 512'(code), wide);
  captured = wide[3:0];
endtask

task automatic tap_data(input int length, input logic [511:0] data, output logic [511:0] captured);
  tap_shift(1'b0, length, data, captured);
endtask

// Test-Logic-Reset by tms, then Run-Test/Idle
task automatic tap_idle();
  tap_move(1'b1, 5);
  tap_move(1'b0);
endtask
