// Shift of all twenty chains through the shift sequencer, in test mode set by the TAP
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam int MARGIN = 64;
  localparam int WINDOW = 20;

  logic         clk = 0;
  logic         rst_n = 1;
  logic         pclk = 0;
  logic         presetn = 1;
  logic         tck = 0;
  logic         trst_n = 0;
  logic         tms = 1;
  logic         tdi = 0;
  wire          tdo;
  logic         test_clk = 0;
  logic         scan_en = 0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;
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
    .test_clk    (test_clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_data     (72'd0),
    .drop_valid  (drop_valid),
    .drop_ready  (1'b1),
    .drop_handle (drop_handle),
    .tod_valid   (1'b0),
    .tod_ready   (tod_ready),
    .tod_time    (32'd0),
    .deq_valid   (4'd0),
    .deq_ready   (deq_ready),
    .eg_valid    (eg_valid),
    .eg_ready    (4'd0),
    .eg_data     (eg_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (14'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  `include "tap_driver.svh"

  always #50.0 tck = ~tck;

  int   chain_length [CHAINS];
  int   rounds;
  logic pattern [CHAINS][];
  logic unloaded [CHAINS][];
  int   failures = 0;

  task automatic fail(string reason);
    $display("CHECK check_scan_shift FAIL: %s", reason);
    $fatal(1);
  endtask

  // One pseudo-random stream per chain
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic run();
    logic [3:0] captured;
    int         longest = 0;
    string      vcd_file;
    int         window_start;
    real        strobe_ns = 0.0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), chain_length[chain])
          || chain_length[chain] < 1) begin
        fail($sformatf("no length for chain %0d", chain));
      end
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    rounds = longest + MARGIN;
    window_start = longest + 10;

    // With routed delays, partition 3's chains reach scan_out later than half
    // a test_clk period after their edge, so timed runs strobe scan_out up to
    // 5 ns after the falling edge (+strobe_ns). scan_in still changes there.
    if ($value$plusargs("strobe_ns=%f", strobe_ns) && (strobe_ns < 0.0 || strobe_ns >= 5.0)) begin
      fail($sformatf("strobe_ns %.3f is outside 0 to 5", strobe_ns));
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      pattern[chain] = new[rounds];
      unloaded[chain] = new[rounds];
      for (int round = 0; round < rounds; round++) begin
        state = next_state(state);
        pattern[chain][round] = state[16];
      end
    end

    // TAP reset, then SCAN with every other clock stopped
    #200;
    trst_n = 1;
    repeat (3) @(posedge tck);
    tap_idle();
    tap_instruction(SCAN, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %b", captured));
    end
    @(negedge tck);

    // Load the sequencer with scan_en low, then shift
    // A round of five test_clk cycles gives each group one edge, top first, so
    // a chain of L flops returns each bit L rounds later. We read scan_out and
    // apply scan_in at the falling edge that starts a round.
    repeat (3) begin
      #5 test_clk = 1;
      #5 test_clk = 0;
    end
    scan_en = 1;

    for (int round = 0; round < rounds; round++) begin
      if (round == window_start && $value$plusargs("vcd=%s", vcd_file)) begin
        $dumpfile(vcd_file);
        $dumpvars(0, u_dut);
      end
      if (round == window_start + WINDOW && vcd_file != "") begin
        $dumpoff;
        $dumpflush;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][round];
      end
      #(strobe_ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        unloaded[chain][round] = scan_out[chain];
      end
      #(5.0 - strobe_ns) test_clk = 1;
      #5 test_clk = 0;
      repeat (4) begin
        #5 test_clk = 1;
        #5 test_clk = 0;
      end
    end

    // Each chain's latency: the one shift at which its own pattern returns
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured = -1;
      for (int latency = 1; latency <= rounds - 32 && measured < 0; latency++) begin
        bit match = 1;
        for (int round = latency; round < rounds && match; round++) begin
          match = unloaded[chain][round] === pattern[chain][round - latency];
        end
        if (match) begin
          measured = latency;
        end
      end
      if (measured == chain_length[chain]) begin
        $display("chain %2d: %0d flops, pattern back after %0d rounds (%0d test_clk cycles)",
                 chain, chain_length[chain], measured, 5 * measured);
      end else begin
        failures++;
        if (measured < 0) begin
          int unknown = 0;
          int agreeing = 0;
          for (int round = chain_length[chain]; round < rounds; round++) begin
            unknown += $isunknown(unloaded[chain][round]);
            agreeing += unloaded[chain][round] === pattern[chain][round - chain_length[chain]];
          end
          $display("chain %2d: %0d flops, pattern not seen on scan_out (of %0d bits after %0d rounds, %0d unknown, %0d as expected)",
                   chain, chain_length[chain], rounds - chain_length[chain], chain_length[chain], unknown, agreeing);
        end else begin
          $display("chain %2d: %0d flops, pattern back after %0d rounds", chain, chain_length[chain], measured);
        end
      end
    end

    if (failures > 0) begin
      fail($sformatf("%0d of %0d chains", failures, CHAINS));
    end
    $display("CHECK check_scan_shift PASS: %0d chains, %0d rounds of 5 test_clk cycles", CHAINS, rounds);
    $finish;
  endtask

  initial run();

endmodule
