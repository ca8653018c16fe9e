// One-hot ring that opens one shift group's clock gate per test clock cycle
module dqm_shift_sequencer (
  input  logic       clk,
  input  logic       scan_en,
  output logic [4:0] group_enable
);

  // No reset: one edge with scan_en low loads the ring, and the flops must
  // stay off the scan chains because they clock the chains themselves.
  always_ff @(posedge clk) begin
    if (!scan_en) begin
      group_enable <= 5'b00001;
    end else begin
      group_enable <= {group_enable[3:0], group_enable[4]};
    end
  end

endmodule
