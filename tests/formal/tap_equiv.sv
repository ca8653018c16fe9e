// The TAP against its changed copy, with the same inputs into both
module tap_equiv (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  input  logic [17:0] bist_status,
  input  logic        bsr_tdo,
  input  logic        step
);

  logic tdo [2];
  logic test_mode [2];
  logic extest [2];
  logic bist_start [2];
  logic bsr_capture [2];
  logic bsr_shift [2];
  logic bsr_update [2];
  logic bsr_tdi [2];

  dqm_tap original (
    .tck, .trst_n, .tms, .tdi, .bist_status, .bsr_tdo,
    .tdo (tdo[0]), .test_mode (test_mode[0]), .extest (extest[0]), .bist_start (bist_start[0]),
    .bsr_capture (bsr_capture[0]), .bsr_shift (bsr_shift[0]), .bsr_update (bsr_update[0]), .bsr_tdi (bsr_tdi[0])
  );

  dqm_tap_changed changed (
    .tck, .trst_n, .tms, .tdi, .bist_status, .bsr_tdo,
    .tdo (tdo[1]), .test_mode (test_mode[1]), .extest (extest[1]), .bist_start (bist_start[1]),
    .bsr_capture (bsr_capture[1]), .bsr_shift (bsr_shift[1]), .bsr_update (bsr_update[1]), .bsr_tdi (bsr_tdi[1])
  );

  // Flops of the checker
  // The script moves every flop on step to the solver's own step, so they
  // see each change of the clocks and resets. step itself is never read.
  logic started = 1'b0;
  logic tck_last;
  logic trst_n_last;
  logic rising;
  logic falling;

  always_ff @(posedge step) begin
    started <= 1'b1;
    tck_last <= tck;
    trst_n_last <= trst_n;
  end

  assign rising = started && !tck_last && tck;
  assign falling = started && tck_last && !tck;

  // Same power-up state in both copies
  // With FREE_TEST_MODE, test_mode_q powers up at any value in each copy.
  always_comb if (!started) begin
    assume (original.state == changed.state);
    assume (original.ir_shift == changed.ir_shift);
    assume (original.instruction == changed.instruction);
    assume (original.extest_q == changed.extest_q);
    assume (original.bypass_reg == changed.bypass_reg);
    assume (original.idcode_reg == changed.idcode_reg);
    assume (original.status_reg == changed.status_reg);
    assume (original.bist_start == changed.bist_start);
    assume (original.tdo_q == changed.tdo_q);
    assume (original.u_trst_sync.stage1 == changed.u_trst_sync.stage1);
    assume (original.u_trst_sync.stage2 == changed.u_trst_sync.stage2);
`ifndef FREE_TEST_MODE
    assume (original.test_mode_q == changed.test_mode_q);
`endif
  end

  for (genvar bit_index = 0; bit_index < 18; bit_index++) begin : g_status
    always_comb if (!started) begin
      assume (original.g_status_sync[bit_index].u_sync.stage1 == changed.g_status_sync[bit_index].u_sync.stage1);
      assume (original.g_status_sync[bit_index].u_sync.q == changed.g_status_sync[bit_index].u_sync.q);
    end
  end

  // TAP reset at power-up, and every pulse at least two tck periods long
  // (interface, Resets). We count two rising and two falling tck edges.
  logic [1:0] reset_rising = '0;
  logic [1:0] reset_falling = '0;

  always_ff @(posedge step) begin
    if (trst_n) begin
      reset_rising <= '0;
      reset_falling <= '0;
    end else begin
      if (rising && reset_rising != 2'd2) reset_rising <= reset_rising + 2'd1;
      if (falling && reset_falling != 2'd2) reset_falling <= reset_falling + 2'd1;
    end
  end

  always_comb begin
    if (!started) assume (!trst_n);
    if (started && !trst_n_last && trst_n) assume (reset_rising == 2'd2 && reset_falling == 2'd2);
  end

  // From the assertion of trst_n (or power-up) to the first falling tck edge
  // after it. An edge in the same step as the assertion does not count,
  // because the changed copy may still load test mode there.
  logic reset_pending = 1'b1;
  logic reset_pending_now;

  always_ff @(posedge step) begin
    reset_pending <= reset_pending_now;
  end

  assign reset_pending_now = !started || (trst_n_last && !trst_n) || (reset_pending && !falling);

  // Every pin in every step, or outside that window only
  logic compare;

`ifdef OUTSIDE_RESET
  assign compare = !reset_pending_now;
`else
  assign compare = 1'b1;
`endif

  always_comb if (compare) begin
    assert (tdo[0] == tdo[1]);
    assert (test_mode[0] == test_mode[1]);
    assert (extest[0] == extest[1]);
    assert (bist_start[0] == bist_start[1]);
    assert (bsr_capture[0] == bsr_capture[1]);
    assert (bsr_shift[0] == bsr_shift[1]);
    assert (bsr_update[0] == bsr_update[1]);
    assert (bsr_tdi[0] == bsr_tdi[1]);
  end

endmodule
