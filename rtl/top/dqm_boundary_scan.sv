// Boundary-scan register over the functional pins, input cells nearest tdi
module dqm_boundary_scan (
  input  logic         tck,
  input  logic         extest,
  input  logic         bsr_capture,
  input  logic         bsr_shift,
  input  logic         bsr_update,
  input  logic         bsr_tdi,
  output logic         bsr_tdo,
  input  logic [163:0] pin_in,
  input  logic [188:0] core_out,
  output logic [188:0] pin_out
);

  logic [164:0] input_chain;
  logic [189:0] output_chain;

  assign input_chain[0] = bsr_tdi;

  for (genvar index = 0; index < 164; index++) begin : g_input
    dqm_boundary_input_cell u_cell (
      .tck      (tck),
      .capture  (bsr_capture),
      .shift    (bsr_shift),
      .pin      (pin_in[index]),
      .scan_in  (input_chain[index]),
      .scan_out (input_chain[index + 1])
    );
  end

  assign output_chain[0] = input_chain[164];

  for (genvar index = 0; index < 189; index++) begin : g_output
    dqm_boundary_output_cell u_cell (
      .tck      (tck),
      .capture  (bsr_capture),
      .shift    (bsr_shift),
      .update   (bsr_update),
      .extest   (extest),
      .core     (core_out[index]),
      .pin      (pin_out[index]),
      .scan_in  (output_chain[index]),
      .scan_out (output_chain[index + 1])
    );
  end

  assign bsr_tdo = output_chain[189];

endmodule
