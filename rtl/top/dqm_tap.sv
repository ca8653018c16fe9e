// IEEE 1149.1 test access port with scan, BIST and boundary-scan control
//
// The 16-state controller runs on tck and selects one data register by the
// current instruction. Instruction and boundary-scan update stages and tdo
// change on the falling edge of tck. test_mode and extest come from their
// own update-stage flops through named buffers, so constraints can hold them
// by case analysis at those pins.
module dqm_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,
  output logic        extest,
  output logic        bist_start,
  input  logic [17:0] bist_status,
  output logic        bsr_capture,
  output logic        bsr_shift,
  output logic        bsr_update,
  output logic        bsr_tdi,
  input  logic        bsr_tdo
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0]  EXTEST_CODE      = 4'b0000;
  localparam logic [3:0]  IDCODE_CODE      = 4'b0001;
  localparam logic [3:0]  SAMPLE_CODE      = 4'b0010;
  localparam logic [3:0]  SCAN_CODE        = 4'b1000;
  localparam logic [3:0]  BIST_START_CODE  = 4'b1001;
  localparam logic [3:0]  BIST_STATUS_CODE = 4'b1010;
  localparam logic [31:0] IDCODE_VALUE     = 32'h0D0A_0001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic        tap_rst_n;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic        test_mode_q;
  logic        extest_q;
  logic        bypass_reg;
  logic [31:0] idcode_reg;
  logic [17:0] status_sync;
  logic [17:0] status_reg;
  logic        select_bsr;
  logic        select_idcode;
  logic        select_status;
  logic        dr_out;
  logic        tdo_q;

  // TAP reset
  dqm_reset_sync u_trst_sync (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .test_mode (1'b0),
    .rst_out_n (tap_rst_n)
  );

  // Controller
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction <= IDCODE_CODE;
      test_mode_q <= 1'b0;
      extest_q <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE_CODE;
      test_mode_q <= 1'b0;
      extest_q <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      test_mode_q <= ir_shift == SCAN_CODE;
      extest_q <= ir_shift == EXTEST_CODE;
    end
  end

  sg13g2_buf_2 u_test_mode_buf (
    .A (test_mode_q),
    .X (test_mode)
  );

  sg13g2_buf_8 u_extest_buf (
    .A (extest_q),
    .X (extest)
  );

  // Register select
  assign select_bsr = instruction == EXTEST_CODE || instruction == SAMPLE_CODE;
  assign select_idcode = instruction == IDCODE_CODE;
  assign select_status = instruction == BIST_STATUS_CODE;

  // Boundary-scan control
  assign bsr_capture = select_bsr && state == CAPTURE_DR;
  assign bsr_shift = select_bsr && state == SHIFT_DR;
  assign bsr_update = select_bsr && state == UPDATE_DR;
  assign bsr_tdi = tdi;

  // Bypass
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      bypass_reg <= 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass_reg <= tdi;
    end
  end

  // Identification
  always_ff @(posedge tck) begin
    if (select_idcode && state == CAPTURE_DR) begin
      idcode_reg <= IDCODE_VALUE;
    end else if (select_idcode && state == SHIFT_DR) begin
      idcode_reg <= {tdi, idcode_reg[31:1]};
    end
  end

  // BIST status
  for (genvar bit_index = 0; bit_index < 18; bit_index++) begin : g_status_sync
    dqm_sync u_sync (
      .clk   (tck),
      .rst_n (tap_rst_n),
      .d     (bist_status[bit_index]),
      .q     (status_sync[bit_index])
    );
  end

  always_ff @(posedge tck) begin
    if (select_status && state == CAPTURE_DR) begin
      status_reg <= status_sync;
    end else if (select_status && state == SHIFT_DR) begin
      status_reg <= {tdi, status_reg[17:1]};
    end
  end

  // BIST start
  // A level, high while BIST_START is current in Run-Test/Idle. The BIST
  // controller starts on its rising edge, so a TAP reset never starts BIST.
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= state_next == RUN_TEST_IDLE && instruction == BIST_START_CODE;
    end
  end

  // Test data out
  always_comb begin
    if (select_bsr) begin
      dr_out = bsr_tdo;
    end else if (select_idcode) begin
      dr_out = idcode_reg[0];
    end else if (select_status) begin
      dr_out = status_reg[0];
    end else begin
      dr_out = bypass_reg;
    end
  end

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo_q <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_q <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_q <= dr_out;
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
