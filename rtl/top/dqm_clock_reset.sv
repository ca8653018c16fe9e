// Clock muxes, shift group gates and reset synchronisers of the west end
module dqm_clock_reset (
  input  logic       clk,
  input  logic       pclk,
  input  logic       test_clk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       bist_reset,
  output logic       clk_top,
  output logic       pclk_top,
  output logic [3:0] clk_port,
  output logic       core_rst_n,
  output logic       core_hold_n,
  output logic       result_rst_n,
  output logic       apb_rst_n,
  output logic [3:0] port_rst_n
);

  logic       clk_root;
  logic [4:0] group_turn;
  logic [4:0] group_enable;
  logic [4:0] group_clk;
  logic       core_reset_source_n;
  logic       core_reset_in_n;
  logic [3:0] port_reset_q;

  // Clock root
  dqm_clock_mux u_root_mux (
    .clk0 (clk),
    .clk1 (test_clk),
    .sel  (test_mode),
    .clk  (clk_root)
  );

  // Shift groups
  dqm_shift_sequencer u_shift_sequencer (
    .clk          (clk_root),
    .scan_en      (scan_en),
    .group_enable (group_turn)
  );

  for (genvar group = 0; group < 5; group++) begin : g_group
    assign group_enable[group] = !test_mode || !scan_en || group_turn[group];

    dqm_clock_gate u_gate (
      .clk         (clk_root),
      .enable      (group_enable[group]),
      .test_enable (1'b0),
      .gclk        (group_clk[group])
    );
  end

  assign clk_top = group_clk[0];
  assign clk_port = group_clk[4:1];

  // APB clock
  dqm_clock_mux u_apb_mux (
    .clk0 (pclk),
    .clk1 (group_clk[0]),
    .sel  (test_mode),
    .clk  (pclk_top)
  );

  // Core reset
  // The reset at the end of BIST comes from a scanned flop, so it is kept
  // off the reset net in test mode to avoid resetting flops during shift.
  assign core_reset_source_n = rst_n && !bist_reset;

  dqm_clock_mux u_core_reset_mux (
    .clk0 (core_reset_source_n),
    .clk1 (rst_n),
    .sel  (test_mode),
    .clk  (core_reset_in_n)
  );

  // The core logic drives the SRAM enables, so its reset is asserted at a
  // clock edge too: an enable cleared between edges would break the macro's
  // setup or hold and leave the word being written undefined. The core's
  // outputs and the partitions take the hold reset, which asserts at once.
  dqm_reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset_sync (
    .clk       (clk_top),
    .rst_in_n  (core_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  dqm_reset_sync u_core_hold_sync (
    .clk       (clk_top),
    .rst_in_n  (core_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (core_hold_n)
  );

  // BIST result reset
  dqm_reset_sync u_result_reset_sync (
    .clk       (clk_top),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (result_rst_n)
  );

  // APB reset
  dqm_reset_sync u_apb_reset_sync (
    .clk       (pclk_top),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // Partition resets
  // Each partition synchronises its reset again. In test mode the pin reset
  // goes straight through, as the partitions bypass their own synchroniser.
  for (genvar port = 0; port < 4; port++) begin : g_port
    always_ff @(posedge clk_top or negedge core_hold_n) begin
      if (!core_hold_n) begin
        port_reset_q[port] <= 1'b0;
      end else begin
        port_reset_q[port] <= 1'b1;
      end
    end

    dqm_clock_mux u_reset_mux (
      .clk0 (port_reset_q[port]),
      .clk1 (rst_n),
      .sel  (test_mode),
      .clk  (port_rst_n[port])
    );
  end

endmodule
