// Control outputs of the dqm_port partition alone after rst_n, from an all-X start
`timescale 1ns/1ps

module reset_xprop_port_tb;

  localparam time RESET_LENGTH = 200ns;
  localparam time WATCH_LENGTH = 3000ns;

  logic        clk = 0;
  logic        rst_n = 0;
  logic [31:0] time_in = '0;
  wire  [3:0]  scan_out;
  wire         enq_out_valid;
  wire  [73:0] enq_out_data;
  wire  [3:0]  credit_out;
  wire         time_out_valid;
  wire  [31:0] time_out;
  wire         drop_in_ready;
  wire         drop_out_valid;
  wire  [23:0] drop_out_data;
  wire  [15:0] bist_cmd_out;
  wire  [15:0] bist_stat_out;
  wire         deq_ready;
  wire         eg_valid;
  wire  [31:0] eg_data;

  dqm_port u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .port_id        (2'd1),
    .enq_in_valid   (1'b0),
    .enq_in_data    (74'd0),
    .enq_out_valid  (enq_out_valid),
    .enq_out_data   (enq_out_data),
    .credit_in      (4'd0),
    .credit_out     (credit_out),
    .time_in_valid  (1'b1),
    .time_in        (time_in),
    .time_out_valid (time_out_valid),
    .time_out       (time_out),
    .drop_in_valid  (1'b0),
    .drop_in_ready  (drop_in_ready),
    .drop_in_data   (24'd0),
    .drop_out_valid (drop_out_valid),
    .drop_out_ready (1'b1),
    .drop_out_data  (drop_out_data),
    .bist_cmd_in    (16'd0),
    .bist_cmd_out   (bist_cmd_out),
    .bist_stat_in   (16'd0),
    .bist_stat_out  (bist_stat_out),
    .deq_valid      (1'b0),
    .deq_ready      (deq_ready),
    .eg_valid       (eg_valid),
    .eg_ready       (1'b1),
    .eg_data        (eg_data)
  );

  always #3.2 clk = ~clk;

  always @(posedge clk) time_in <= time_in + 32'd6;

  int  unknown = 0;
  bit  watching = 0;

  task automatic expect_known(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      if (unknown < 20) begin
        $display("%t: %s is %b", $realtime, name, value);
      end
      unknown++;
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      expect_known("deq_ready", 16'(deq_ready));
      expect_known("eg_valid", 16'(eg_valid));
      expect_known("enq_out_valid", 16'(enq_out_valid));
      expect_known("credit_out", 16'(credit_out));
      expect_known("time_out_valid", 16'(time_out_valid));
      expect_known("drop_in_ready", 16'(drop_in_ready));
      expect_known("drop_out_valid", 16'(drop_out_valid));
      expect_known("bist_stat_out", bist_stat_out);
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
    #(WATCH_LENGTH);
    if (unknown > 0) begin
      $display("CHECK check_reset_xprop_port FAIL: %s, %0d samples of control outputs unknown after reset", view, unknown);
      $fatal(1);
    end
    $display("CHECK check_reset_xprop_port PASS: %s dqm_port control outputs known for %0t after a %0t reset",
             view, WATCH_LENGTH, RESET_LENGTH);
    $finish;
  end

endmodule
