// TAP instructions (+test=tap) and BIST started and read through the TAP (+test=bist)
`timescale 1ns/1ps

module tap_bist_tb;

  localparam logic [31:0] IDCODE_VALUE = 32'h0D0A_0001;
  localparam int INPUT_CELLS = 164;
  localparam int OUTPUT_CELLS = 189;
  localparam int BIST_MIN_CYCLES = 2624;
  localparam int BIST_MAX_CYCLES = 2800;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         pclk = 0;
  logic         presetn = 0;
  logic         tck = 0;
  logic         trst_n = 0;
  logic         tms = 1;
  logic         tdi = 0;
  wire          tdo;
  wire  [19:0]  scan_out;
  logic [71:0]  in_data = 72'h5A_1234_5678_9ABC_DEF0_13;
  logic [31:0]  tod_time = '0;
  logic [31:0]  apb_pwdata = 32'hC0DE_F00D;
  wire          in_ready;
  wire          drop_valid;
  wire  [15:0]  drop_handle;
  wire          tod_ready;
  wire  [3:0]   deq_ready;
  wire  [3:0]   eg_valid;
  wire  [127:0] eg_data;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  dqm_top u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_clk    (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .drop_valid  (drop_valid),
    .drop_ready  (1'b1),
    .drop_handle (drop_handle),
    .tod_valid   (1'b1),
    .tod_ready   (tod_ready),
    .tod_time    (tod_time),
    .deq_valid   (4'd0),
    .deq_ready   (deq_ready),
    .eg_valid    (eg_valid),
    .eg_ready    (4'hF),
    .eg_data     (eg_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (14'h0155),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  `include "tap_driver.svh"

  always #3.2 clk = ~clk;
  always #10.0 pclk = ~pclk;
  always #50.0 tck = ~tck;

  always @(posedge clk) tod_time <= tod_time + 32'd6;

  // Output pins in boundary-scan order, cell 164 first
  wire [OUTPUT_CELLS-1:0] output_pins = {apb_pslverr, apb_pready, apb_prdata, eg_data, eg_valid, deq_ready,
                                         tod_ready, drop_handle, drop_valid, in_ready};

  string test_name;
  string check_name;
  int    errors = 0;

  task automatic error(string message);
    if (errors < 20) begin
      $display("%t: %s", $realtime, message);
    end
    errors++;
  endtask

  task automatic finish_check(string summary);
    if (errors > 0) begin
      $display("CHECK %s FAIL: %0d errors", check_name, errors);
      $fatal(1);
    end
    $display("CHECK %s PASS: %s", check_name, summary);
    $finish;
  endtask

  // Shift-DR order: cell 352 goes out first and must go in first
  function automatic logic [511:0] cells_to_stream(logic [BOUNDARY_LENGTH-1:0] cells);
    logic [511:0] stream = '0;
    for (int index = 0; index < BOUNDARY_LENGTH; index++) begin
      stream[index] = cells[BOUNDARY_LENGTH - 1 - index];
    end
    return stream;
  endfunction

  function automatic logic [BOUNDARY_LENGTH-1:0] stream_to_cells(logic [511:0] stream);
    logic [BOUNDARY_LENGTH-1:0] cells;
    for (int index = 0; index < BOUNDARY_LENGTH; index++) begin
      cells[BOUNDARY_LENGTH - 1 - index] = stream[index];
    end
    return cells;
  endfunction

  task automatic check_tap();
    logic [3:0]   captured_ir;
    logic [511:0] captured;
    logic [511:0] stream;
    logic [BOUNDARY_LENGTH-1:0] cells;
    logic [OUTPUT_CELLS-1:0] driven;
    int           length;

    // IDCODE is current after reset
    tap_data(32, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      error($sformatf("IDCODE after reset reads %h", captured[31:0]));
    end

    // Instruction capture and IDCODE loaded
    tap_instruction(IDCODE, captured_ir);
    if (captured_ir !== 4'b0001) begin
      error($sformatf("instruction register captured %b", captured_ir));
    end
    tap_data(32, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      error($sformatf("IDCODE reads %h", captured[31:0]));
    end

    // BYPASS and an unused code: one bit, capturing 0
    for (int index = 0; index < 2; index++) begin
      logic [3:0] code;
      code = index == 0 ? BYPASS : 4'b0101;
      stream = 512'h9D;
      tap_instruction(code, captured_ir);
      tap_data(9, stream, captured);
      if (captured[8:0] !== {stream[7:0], 1'b0}) begin
        error($sformatf("instruction %b: bypass gives %b for %b", code, captured[8:0], stream[7:0]));
      end
    end

    // SAMPLE/PRELOAD: capture of the pins, then the register length
    tap_instruction(SAMPLE, captured_ir);
    stream = '0;
    for (int index = 0; index < 40; index++) begin
      stream[index] = index % 3 == 0;
    end
    tap_data(BOUNDARY_LENGTH + 40, stream, captured);
    cells = stream_to_cells(captured);
    if (cells[72:1] !== in_data) begin
      error($sformatf("in_data cells capture %h", cells[72:1]));
    end
    if (cells[163:132] !== apb_pwdata) begin
      error($sformatf("apb_pwdata cells capture %h", cells[163:132]));
    end
    if (cells[131:118] !== 14'h0155) begin
      error($sformatf("apb_paddr cells capture %h", cells[131:118]));
    end
    if (cells[73] !== 1'b1 || cells[74] !== 1'b1 || cells[0] !== 1'b0) begin
      error($sformatf("drop_ready, tod_valid, in_valid cells capture %b%b%b", cells[73], cells[74], cells[0]));
    end
    if (cells[352:164] !== output_pins) begin
      error($sformatf("output cells capture %h, pins are %h", cells[352:164], output_pins));
    end
    length = -1;
    for (int shift = 1; shift < BOUNDARY_LENGTH + 40 - 32 && length < 0; shift++) begin
      bit same = 1;
      for (int index = shift; index < BOUNDARY_LENGTH + 40 && index - shift < 40; index++) begin
        same &= captured[index] === stream[index - shift];
      end
      if (same) begin
        length = shift;
      end
    end
    if (length != BOUNDARY_LENGTH) begin
      error($sformatf("boundary-scan register is %0d cells long", length));
    end

    // EXTEST: preload, then drive the pins from the update stage
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < OUTPUT_CELLS; index++) begin
        driven[index] = pass == 0 ? (index * 7 + 3) % 5 < 2 : (index * 11 + 1) % 3 == 0;
      end
      cells = '0;
      cells[352:164] = driven;
      if (pass == 0) begin
        tap_instruction(SAMPLE, captured_ir);
        tap_data(BOUNDARY_LENGTH, cells_to_stream(cells), captured);
        tap_instruction(EXTEST, captured_ir);
      end else begin
        tap_data(BOUNDARY_LENGTH, cells_to_stream(cells), captured);
      end
      @(negedge tck);
      if (output_pins !== driven) begin
        error($sformatf("EXTEST pass %0d drives %h, expected %h", pass, output_pins, driven));
      end
    end

    // Leaving EXTEST gives the pins back to the core
    tap_instruction(BYPASS, captured_ir);
    @(negedge tck);
    if (tod_ready !== 1'b1 || deq_ready !== 4'd0 || eg_valid !== 4'd0) begin
      error($sformatf("after EXTEST tod_ready %b deq_ready %b eg_valid %b", tod_ready, deq_ready, eg_valid));
    end

    finish_check($sformatf("IDCODE %h, BYPASS, boundary scan of %0d cells, EXTEST on %0d outputs",
                           IDCODE_VALUE, BOUNDARY_LENGTH, OUTPUT_CELLS));
  endtask

  // Cycles of clk from BIST_START at Run-Test/Idle to the core reset at the end
  longint clk_count = 0;
  longint start_count = -1;
  longint reset_count = -1;

  always @(posedge clk) clk_count++;

  always @(negedge tod_ready) begin
    if (start_count >= 0 && reset_count < 0) begin
      reset_count = clk_count;
    end
  end

  task automatic read_status(output logic [17:0] status);
    logic [511:0] captured;
    tap_data(18, '0, captured);
    status = captured[17:0];
  endtask

  task automatic check_bist();
    logic [3:0]  captured_ir;
    logic [17:0] status;
    int          polls = 0;
    int          running_seen = 0;
    int          cycles;

    tap_instruction(BIST_STATUS, captured_ir);
    read_status(status);
    if (status !== 18'd0) begin
      error($sformatf("BIST_STATUS before the run reads %b", status));
    end

    // Update-IR, then Run-Test/Idle, where the start level rises
    tap_instruction(BIST_START, captured_ir);
    start_count = clk_count;
    tap_move(1'b0, 4);

    tap_instruction(BIST_STATUS, captured_ir);
    do begin
      read_status(status);
      polls++;
      running_seen += status[16] === 1'b1;
      if ($isunknown(status)) begin
        error($sformatf("BIST_STATUS reads %b", status));
      end
    end while (status[17] !== 1'b1 && polls < 200);

    if (status[17] !== 1'b1) begin
      error($sformatf("BIST not done after %0d polls", polls));
    end
    if (running_seen == 0) begin
      error("BIST_STATUS never showed running");
    end
    if (status[16] !== 1'b0 || status[15:0] !== 16'd0) begin
      error($sformatf("BIST_STATUS reads running %b fail %b", status[16], status[15:0]));
    end
    cycles = reset_count < 0 ? -1 : int'(reset_count - start_count);
    if (cycles < BIST_MIN_CYCLES || cycles > BIST_MAX_CYCLES) begin
      error($sformatf("BIST took %0d clk cycles to its core reset", cycles));
    end
    repeat (10) @(posedge clk);
    if (tod_ready !== 1'b1) begin
      error("core not out of reset 10 cycles after BIST");
    end

    finish_check($sformatf("done, no fail bits, %0d clk cycles from BIST_START to the core reset", cycles));
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name) || !(test_name inside {"tap", "bist"})) begin
      $display("CHECK check_tap_netlist FAIL: no +test=tap or +test=bist");
      $fatal(1);
    end
    check_name = test_name == "tap" ? "check_tap_netlist" : "check_bist_netlist";
    void'($value$plusargs("check=%s", check_name));

    #200ns;
    rst_n = 1;
    presetn = 1;
    trst_n = 1;
    repeat (3) @(posedge tck);
    tap_idle();
    repeat (50) @(posedge clk);

    if (test_name == "tap") begin
      check_tap();
    end else begin
      check_bist();
    end
  end

  initial begin
    #2ms;
    $display("CHECK %s FAIL: time-out", check_name);
    $fatal(1);
  end

endmodule
