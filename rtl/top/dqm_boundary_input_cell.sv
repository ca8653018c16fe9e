// Boundary-scan cell of an input pin: observe only
module dqm_boundary_input_cell (
  input  logic tck,
  input  logic capture,
  input  logic shift,
  input  logic pin,
  input  logic scan_in,
  output logic scan_out
);

  always_ff @(posedge tck) begin
    if (capture) begin
      scan_out <= pin;
    end else if (shift) begin
      scan_out <= scan_in;
    end
  end

endmodule
