// TAP instructions checked against the BSDL (+test=tap +bsdl=FACTS) and BIST run through the TAP (+test=bist)
`timescale 1ns/1ps

module tap_bist_tb;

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
  logic         in_valid = 0;
  logic [71:0]  in_data = 72'h5A_1234_5678_9ABC_DEF0_13;
  logic         drop_ready = 1;
  logic         tod_valid = 1;
  logic [31:0]  tod_time = '0;
  logic [3:0]   deq_valid = '0;
  logic [3:0]   eg_ready = 4'hF;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [13:0]  apb_paddr = 14'h0155;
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
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .drop_valid  (drop_valid),
    .drop_ready  (drop_ready),
    .drop_handle (drop_handle),
    .tod_valid   (tod_valid),
    .tod_ready   (tod_ready),
    .tod_time    (tod_time),
    .deq_valid   (deq_valid),
    .deq_ready   (deq_ready),
    .eg_valid    (eg_valid),
    .eg_ready    (eg_ready),
    .eg_data     (eg_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  `include "tap_driver.svh"

  always #3.2 clk = ~clk;
  always #10.0 pclk = ~pclk;
  always #50.0 tck = ~tck;

  bit tod_counting = 1;

  always @(posedge clk) if (tod_counting) tod_time <= tod_time + 32'd6;

  string test_name;
  string check_name;
  string first_error;
  int    errors = 0;
  int    windows_file = 0;

  task automatic error(string message);
    if (errors == 0) begin
      first_error = message;
    end
    if (errors < 20) begin
      $display("%t: %s", $realtime, message);
    end
    errors++;
    if ($test$plusargs("stop_at_error")) begin
      finish_check("");
    end
  endtask

  task automatic finish_check(string summary);
    if (errors > 0) begin
      $display("CHECK %s FAIL: %0d errors, the first: %s", check_name, errors, first_error);
      $fatal(1);
    end
    if (windows_file != 0) begin
      $fdisplay(windows_file, "end");
      $fclose(windows_file);
    end
    $display("CHECK %s PASS: %s", check_name, summary);
    $finish;
  endtask

  // BSDL facts
  int    ir_length = -1;
  string ir_capture;
  string idcode_bits;
  int    boundary_length = -1;
  string opcode_name[$];
  string opcode_bits[$];
  string opcode_register[$];
  int    opcode_length[$];
  string cell_port[int];
  int    cell_index[int];
  string cell_function[int];
  int    input_cells[$];
  int    output_cells[$];

  task automatic read_facts(string path);
    int    file;
    string line;
    string key;
    string name;
    string bits;
    string register;
    int    number;
    int    index;
    int    fields;
    bit    ended = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("CHECK %s FAIL: cannot open the BSDL facts %s", check_name, path);
      $fatal(1);
    end
    while ($fgets(line, file)) begin
      key = "";
      void'($sscanf(line, "%s", key));
      case (key)
        "instruction_length":  fields = $sscanf(line, "%s %d", key, ir_length) - 1;
        "instruction_capture": fields = $sscanf(line, "%s %s", key, ir_capture) - 1;
        "idcode":              fields = $sscanf(line, "%s %s", key, idcode_bits) - 1;
        "boundary_length":     fields = $sscanf(line, "%s %d", key, boundary_length) - 1;
        "opcode": begin
          fields = $sscanf(line, "%s %s %s %s %d", key, name, bits, register, number) - 4;
          opcode_name.push_back(name);
          opcode_bits.push_back(bits);
          opcode_register.push_back(register);
          opcode_length.push_back(number);
        end
        "cell": begin
          fields = $sscanf(line, "%s %d %s %d %s", key, number, name, index, bits) - 4;
          cell_port[number] = name;
          cell_index[number] = index;
          cell_function[number] = bits;
          if (bits == "input") begin
            input_cells.push_back(number);
          end else begin
            output_cells.push_back(number);
          end
        end
        "end": begin
          fields = 1;
          ended = 1;
        end
        default: fields = 0;
      endcase
      if (fields != 1) begin
        $display("CHECK %s FAIL: cannot read the BSDL fact %s", check_name, line);
        $fatal(1);
      end
    end
    $fclose(file);
    if (!ended || ir_length < 1 || ir_capture.len() != ir_length || boundary_length < 1
        || opcode_name.size() == 0 || cell_port.num() != boundary_length) begin
      $display("CHECK %s FAIL: the BSDL facts in %s are incomplete", check_name, path);
      $fatal(1);
    end
  endtask

  function automatic string cell_name(int number);
    if (cell_index[number] < 0) begin
      return $sformatf("cell %0d (%s)", number, cell_port[number]);
    end
    return $sformatf("cell %0d (%s(%0d))", number, cell_port[number], cell_index[number]);
  endfunction

  function automatic int opcode_of(string name);
    foreach (opcode_name[entry]) begin
      if (opcode_name[entry] == name) begin
        return entry;
      end
    end
    return -1;
  endfunction

  // Port bits by the BSDL's names
  task automatic set_input(string port, int index, logic value);
    case (port)
      "in_valid":    in_valid = value;
      "in_data":     in_data[index] = value;
      "drop_ready":  drop_ready = value;
      "tod_valid":   tod_valid = value;
      "tod_time":    tod_time[index] = value;
      "deq_valid":   deq_valid[index] = value;
      "eg_ready":    eg_ready[index] = value;
      "apb_psel":    apb_psel = value;
      "apb_penable": apb_penable = value;
      "apb_pwrite":  apb_pwrite = value;
      "apb_paddr":   apb_paddr[index] = value;
      "apb_pwdata":  apb_pwdata[index] = value;
      default:       error($sformatf("the BSDL names the input %s, which the testbench does not drive", port));
    endcase
  endtask

  function automatic logic output_value(string port, int index);
    case (port)
      "in_ready":    return in_ready;
      "drop_valid":  return drop_valid;
      "drop_handle": return drop_handle[index];
      "tod_ready":   return tod_ready;
      "deq_ready":   return deq_ready[index];
      "eg_valid":    return eg_valid[index];
      "eg_data":     return eg_data[index];
      "apb_prdata":  return apb_prdata[index];
      "apb_pready":  return apb_pready;
      "apb_pslverr": return apb_pslverr;
      default:       return 1'bz;
    endcase
  endfunction

  // Opcode text of the BSDL, most significant bit first, in shift order
  function automatic logic [511:0] code_stream(string bits);
    logic [511:0] stream = '0;
    for (int index = 0; index < bits.len(); index++) begin
      stream[index] = bits[bits.len() - 1 - index] == "1";
    end
    return stream;
  endfunction

  task automatic load(int entry);
    logic [511:0] captured;
    tap_shift(1'b1, ir_length, code_stream(opcode_bits[entry]), captured);
  endtask

  // Length of the register between tdi and tdo: a pattern goes in and is
  // looked for in what comes out, with the captured bits first
  task automatic measure(bit instruction, int pattern_length, output int length, output logic [511:0] captured);
    logic [511:0] stream = '0;
    int total = 511;
    for (int index = 0; index < pattern_length; index++) begin
      stream[index] = (index * 13 + 5) % 7 < 3;
    end
    if (instruction) begin
      for (int index = 0; index < ir_length; index++) begin
        stream[total - ir_length + index] = 1'b1;
      end
    end
    tap_shift(instruction, total, stream, captured);
    length = -1;
    for (int shift = 1; shift <= total - pattern_length && length < 0; shift++) begin
      bit same = 1;
      for (int index = 0; index < pattern_length; index++) begin
        same &= captured[shift + index] === stream[index];
      end
      if (same) begin
        length = shift;
      end
    end
  endtask

  // Register and capture of one opcode
  task automatic check_opcode(int entry);
    string        label;
    int           length;
    logic [511:0] captured;

    label = $sformatf("opcode %s (%s)", opcode_bits[entry], opcode_name[entry]);
    load(entry);
    if (opcode_name[entry] == "SCAN" && u_dut.\u_tap/u_test_mode_buf .X !== 1'b1) begin
      error($sformatf("%s: test_mode is %b", label, u_dut.\u_tap/u_test_mode_buf .X));
    end
    if (opcode_name[entry] != "SCAN" && u_dut.\u_tap/u_test_mode_buf .X !== 1'b0) begin
      error($sformatf("%s: test_mode is %b", label, u_dut.\u_tap/u_test_mode_buf .X));
    end
    measure(1'b0, 48, length, captured);
    if (length != opcode_length[entry]) begin
      error($sformatf("%s: the register is %0d bits long, the BSDL gives %s of %0d", label, length,
                      opcode_register[entry], opcode_length[entry]));
      return;
    end
    case (opcode_register[entry])
      "BYPASS": begin
        if (captured[0] !== 1'b0) begin
          error($sformatf("%s: BYPASS captures %b", label, captured[0]));
        end
      end
      "DEVICE_ID": begin
        if (captured[31:0] !== code_stream(idcode_bits)) begin
          error($sformatf("%s: DEVICE_ID captures %h, the BSDL gives %h", label, captured[31:0],
                          code_stream(idcode_bits)));
        end
      end
      "BOUNDARY": begin
        // Output cells capture the core, which can hold X here, so only the inputs are judged
        foreach (input_cells[index]) begin
          if ($isunknown(captured[input_cells[index]])) begin
            error($sformatf("%s: %s captures X", label, cell_name(input_cells[index])));
            break;
          end
        end
      end
      default: begin
        // The BIST status reads zero until the first BIST
        for (int index = 0; index < length; index++) begin
          if (captured[index] !== 1'b0) begin
            error($sformatf("%s: %s captures %b at bit %0d", label, opcode_register[entry], captured[index], index));
            break;
          end
        end
      end
    endcase
  endtask

  // SAMPLE with one input bit high: it must come out at the BSDL's cell
  task automatic check_input_cell(int number);
    logic [511:0] captured;
    int           found[$];

    in_valid = 0;
    in_data = '0;
    drop_ready = 0;
    tod_valid = 0;
    tod_time = '0;
    deq_valid = '0;
    eg_ready = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    set_input(cell_port[number], cell_index[number], 1'b1);
    tap_shift(1'b0, boundary_length, '0, captured);
    foreach (input_cells[entry]) begin
      if (captured[input_cells[entry]] !== 1'b0) begin
        found.push_back(input_cells[entry]);
      end
    end
    if (found.size() != 1 || found[0] != number) begin
      error($sformatf("%s: SAMPLE finds the port bit at %s", cell_name(number),
                      found.size() == 0 ? "no input cell" : $sformatf("cell %0d of %0d", found[0], found.size())));
    end
  endtask

  // EXTEST with one output cell high: exactly the port bit the BSDL names must follow
  task automatic check_output_cell(int number);
    logic [511:0] stream = '0;
    logic [511:0] captured;
    int           high[$];

    stream[number] = 1'b1;
    tap_shift(1'b0, boundary_length, stream, captured);
    @(negedge tck);
    foreach (output_cells[entry]) begin
      if (output_value(cell_port[output_cells[entry]], cell_index[output_cells[entry]]) !== 1'b0) begin
        high.push_back(output_cells[entry]);
      end
    end
    if (high.size() != 1 || high[0] != number) begin
      error($sformatf("%s: EXTEST drives %s", cell_name(number),
                      high.size() == 0 ? "no port bit" : $sformatf("the port bit of %s", cell_name(high[0]))));
    end
  endtask

  int cell_stride = 1;

  task automatic check_tap();
    string        path;
    int           length;
    int           entry;
    logic [511:0] captured;
    int           bist_start = -1;

    if (!$value$plusargs("bsdl=%s", path)) begin
      $display("CHECK %s FAIL: no +bsdl=FACTS", check_name);
      $fatal(1);
    end
    read_facts(path);
    tod_counting = 0;

    // The timed runs walk every cell_stride-th cell and the last, since a
    // walk through all 353 cells takes tens of minutes with delays
    if (!$value$plusargs("cell_stride=%d", cell_stride) || cell_stride < 1) begin
      cell_stride = 1;
    end

    // DEVICE_ID is the register after reset
    if (idcode_bits.len() == 32) begin
      tap_shift(1'b0, 32, '0, captured);
      if (captured[31:0] !== code_stream(idcode_bits)) begin
        error($sformatf("after reset the data register reads %h, the BSDL's IDCODE is %h", captured[31:0],
                        code_stream(idcode_bits)));
      end
    end

    // Instruction register length and capture, ending in all ones (BYPASS)
    measure(1'b1, 48, length, captured);
    if (length != ir_length) begin
      error($sformatf("the instruction register is %0d bits long, the BSDL gives %0d", length, ir_length));
    end
    for (int index = 0; index < ir_length; index++) begin
      logic expected;
      expected = ir_capture[ir_length - 1 - index] == "1";
      if (ir_capture[ir_length - 1 - index] != "x" && captured[index] !== expected) begin
        error($sformatf("the instruction register captures bit %0d as %b, the BSDL gives %s", index,
                        captured[index], ir_capture));
      end
    end

    // Every opcode, BIST_START last since it starts BIST
    foreach (opcode_name[index]) begin
      if (opcode_name[index] == "BIST_START") begin
        bist_start = index;
      end else begin
        check_opcode(index);
      end
    end

    // Order of the input cells
    entry = opcode_of("SAMPLE");
    load(entry);
    foreach (input_cells[index]) begin
      if (index % cell_stride == 0 || index == input_cells.size() - 1) begin
        check_input_cell(input_cells[index]);
      end
    end
    in_valid = 0;
    in_data = 72'h5A_1234_5678_9ABC_DEF0_13;
    drop_ready = 1;
    tod_valid = 1;
    deq_valid = '0;
    eg_ready = 4'hF;
    apb_paddr = 14'h0155;
    apb_pwdata = 32'hC0DE_F00D;
    repeat (2) @(posedge tck);

    // Output cells capture the core's value under SAMPLE
    tap_shift(1'b0, boundary_length, '0, captured);
    foreach (output_cells[index]) begin
      if (captured[output_cells[index]] !== output_value(cell_port[output_cells[index]],
                                                         cell_index[output_cells[index]])) begin
        error($sformatf("%s: SAMPLE captures %b, the port is %b", cell_name(output_cells[index]),
                        captured[output_cells[index]],
                        output_value(cell_port[output_cells[index]], cell_index[output_cells[index]])));
      end
    end

    // Order of the output cells: PRELOAD the first, then EXTEST walks a one
    load(opcode_of("PRELOAD"));
    tap_shift(1'b0, boundary_length, '0, captured);
    load(opcode_of("EXTEST"));
    if (u_dut.\u_tap/u_extest_buf .X !== 1'b1) begin
      error("EXTEST does not assert extest");
    end
    foreach (output_cells[index]) begin
      if (index % cell_stride == 0 || index == output_cells.size() - 1) begin
        check_output_cell(output_cells[index]);
      end
    end

    // Leaving EXTEST gives the pins back to the core
    load(opcode_of("BYPASS"));
    @(negedge tck);
    if (tod_ready !== 1'b1 || deq_ready !== 4'd0 || eg_valid !== 4'd0) begin
      error($sformatf("after EXTEST tod_ready %b deq_ready %b eg_valid %b", tod_ready, deq_ready, eg_valid));
    end

    // BIST_START, then BIST_STATUS shows BIST running or done
    if (bist_start >= 0) begin
      check_opcode(bist_start);
      entry = opcode_of("BIST_STATUS");
      if (entry >= 0) begin
        load(entry);
        tap_shift(1'b0, opcode_length[entry], '0, captured);
        if (captured[opcode_length[entry] - 1 -: 2] === 2'b00) begin
          error($sformatf("BIST_STATUS reads done and running as 00 after BIST_START"));
        end
      end
    end

    captured = code_stream(idcode_bits);
    finish_check($sformatf("%0d opcodes of a %0d-bit instruction register, IDCODE %h, %0d input and %0d output cells in the BSDL's order",
                           opcode_name.size(), ir_length, captured[31:0], input_cells.size(), output_cells.size()));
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

  // Reset windows of the partitions' rst_n pins
  // A timed run records each window in ps (+reset_windows=FILE), and its
  // verdict excuses timing events inside one at flops cleared from that pin.
  // That holds only if the clear reaches every such flop before the pin
  // rises (2.2 ns after the fall at u_cache/flow_31__5__reg at slow), so a
  // window must last RESET_MIN_CYCLES.
  localparam int RESET_MIN_CYCLES = 4;

  string  windows_scope = "tap_bist_tb.u_dut";
  longint window_fall[4] = '{-1, -1, -1, -1};
  int     window_cycles[4];

  always @(posedge clk) begin
    foreach (window_fall[port]) begin
      if (window_fall[port] >= 0) begin
        window_cycles[port]++;
      end
    end
  end

  task automatic reset_edge(int port, logic level);
    longint now;
    now = $rtoi($realtime * 1000.0 + 0.5);
    if (level === 1'b0 && window_fall[port] < 0) begin
      window_fall[port] = now;
      window_cycles[port] = 0;
    end else if (level !== 1'b0 && window_fall[port] >= 0) begin
      if (windows_file != 0) begin
        if (window_cycles[port] < RESET_MIN_CYCLES) begin
          error($sformatf("rst_n of u_port%0d was low for %0d clk cycles only", port, window_cycles[port]));
        end
        $fdisplay(windows_file, "window %s.u_port%0d %0d %0d", windows_scope, port, window_fall[port], now);
      end
      window_fall[port] = -1;
    end
  endtask

  always @(u_dut.u_port0.rst_n) reset_edge(0, u_dut.u_port0.rst_n);
  always @(u_dut.u_port1.rst_n) reset_edge(1, u_dut.u_port1.rst_n);
  always @(u_dut.u_port2.rst_n) reset_edge(2, u_dut.u_port2.rst_n);
  always @(u_dut.u_port3.rst_n) reset_edge(3, u_dut.u_port3.rst_n);

  task automatic open_windows();
    string path;
    if ($value$plusargs("reset_windows=%s", path)) begin
      windows_file = $fopen(path, "w");
      if (windows_file == 0) begin
        $display("CHECK %s FAIL: cannot write the reset windows %s", check_name, path);
        $fatal(1);
      end
      $fdisplay(windows_file, "# Reset windows of the partitions' rst_n pins in ps, written by tests/sim/tap_bist_tb.sv");
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name) || !(test_name inside {"tap", "bist"})) begin
      $display("CHECK check_tap_netlist FAIL: no +test=tap or +test=bist");
      $fatal(1);
    end
    check_name = test_name == "tap" ? "check_tap_netlist" : "check_bist_netlist";
    void'($value$plusargs("check=%s", check_name));
    open_windows();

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

  // The tap run walks a bit through every boundary-scan cell
  initial begin
    #1ns;
    if (test_name == "tap") begin
      #40ms;
    end else begin
      #2ms;
    end
    $display("CHECK %s FAIL: time-out", check_name);
    $fatal(1);
  end

endmodule
