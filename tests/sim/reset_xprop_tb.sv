// Control outputs of dqm_top after its three resets together, from an all-X start
`timescale 1ns/1ps

module reset_xprop_tb;

  localparam time RESET_LENGTH = 200ns;
  localparam time WATCH_LENGTH = 3000ns;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         pclk = 0;
  logic         presetn = 0;
  logic         tck = 0;
  logic         trst_n = 0;
  wire          tdo;
  wire  [19:0]  scan_out;
  wire          in_ready;
  wire          drop_valid;
  wire  [15:0]  drop_handle;
  wire          tod_ready;
  logic [31:0]  tod_time = '0;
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
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (tdo),
    .test_clk    (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_data     (72'd0),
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
    .apb_paddr   (14'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  always #3.2 clk = ~clk;
  always #10.0 pclk = ~pclk;
  always #50.0 tck = ~tck;

  always @(posedge clk) tod_time <= tod_time + 32'd6;

  int  unknown = 0;
  bit  watching = 0;

  task automatic expect_known(string name, logic [3:0] value);
    if ($isunknown(value)) begin
      if (unknown < 20) begin
        $display("%t: %s is %b", $realtime, name, value);
      end
      unknown++;
    end
  endtask

  // Core outputs at each clk edge, APB at each pclk edge, tdo at each tck edge
  always @(negedge clk) begin
    if (watching) begin
      expect_known("in_ready", 4'(in_ready));
      expect_known("drop_valid", 4'(drop_valid));
      expect_known("tod_ready", 4'(tod_ready));
      expect_known("deq_ready", deq_ready);
      expect_known("eg_valid", eg_valid);
    end
  end

  always @(negedge pclk) begin
    if (watching) begin
      expect_known("apb_pready", 4'(apb_pready));
      expect_known("apb_pslverr", 4'(apb_pslverr));
    end
  end

  always @(posedge tck) begin
    if (watching) begin
      expect_known("tdo", 4'(tdo));
    end
  end

  string view = "design";

  initial begin
    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("view=%s", view));
    #(RESET_LENGTH - 1ns);
    watching = 1;
    #1ns;
    rst_n = 1;
    presetn = 1;
    trst_n = 1;
    #(WATCH_LENGTH);
    if (unknown > 0) begin
      $display("CHECK check_reset_xprop FAIL: %s, %0d samples of control outputs unknown after reset", view, unknown);
      $fatal(1);
    end
    if (tod_ready !== 1'b1) begin
      $display("CHECK check_reset_xprop FAIL: %s, tod_ready is %b %0t after reset", view, tod_ready, WATCH_LENGTH);
      $fatal(1);
    end
    $display("CHECK check_reset_xprop PASS: %s dqm_top control outputs known for %0t after a %0t reset",
             view, WATCH_LENGTH, RESET_LENGTH);
    $finish;
  end

endmodule
