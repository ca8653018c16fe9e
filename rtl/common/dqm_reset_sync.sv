// Reset synchroniser: asserts at once, releases after two edges
//
// With SYNC_ASSERT set, the assertion is synchronised as well, so the output
// changes only after a clock edge. In test mode the raw reset goes straight
// through, so that scan controls every flop's reset from the pin.
module dqm_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage1 <= rst_in_n;
      stage2 <= stage1;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end

  dqm_clock_mux u_bypass (
    .clk0 (stage2),
    .clk1 (rst_in_n),
    .sel  (test_mode),
    .clk  (rst_out_n)
  );

endmodule
