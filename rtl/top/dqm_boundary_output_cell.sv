// Boundary-scan cell of an output pin with its update stage
module dqm_boundary_output_cell (
  input  logic tck,
  input  logic capture,
  input  logic shift,
  input  logic update,
  input  logic extest,
  input  logic core,
  output logic pin,
  input  logic scan_in,
  output logic scan_out
);

  logic update_q;

  always_ff @(posedge tck) begin
    if (capture) begin
      scan_out <= core;
    end else if (shift) begin
      scan_out <= scan_in;
    end
  end

  always_ff @(negedge tck) begin
    if (update) begin
      update_q <= scan_out;
    end
  end

  assign pin = extest ? update_q : core;

endmodule
