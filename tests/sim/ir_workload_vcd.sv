// Window of the bench's workload run on the routed netlists, dumped for the
// IR check's functional mode (tests/check_ir.tcl). The bench runs as it does
// on the RTL, with +test=workload; once its paced pairs have run for
// +vcd_settle cycles (default 1100, past the bench's own 1000 before it
// measures), +vcd_cycles clk cycles (default 1050, ten dequeue periods of
// 105 cycles) of the DUT go to +vcd=FILE.
`timescale 1ns / 1ps

module ir_workload_vcd;
  dqm_tb bench ();

  initial begin
    string vcd_file;
    int settle = 1100;
    int cycles = 1050;
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      void'($value$plusargs("vcd_settle=%d", settle));
      void'($value$plusargs("vcd_cycles=%d", cycles));
      wait (bench.pair_run);
      repeat (settle) @(posedge bench.clk);
      $display("IR_VCD start_ns %0d", longint'($realtime));
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
      repeat (cycles) @(posedge bench.clk);
      $dumpoff;
      $dumpflush;
      $display("IR_VCD end_ns %0d cycles %0d", longint'($realtime), cycles);
    end
  end
endmodule
