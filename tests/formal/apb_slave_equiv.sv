// The APB slave against its changed copy, with the same inputs into both
module apb_slave_equiv (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [13:0] paddr,
  input  logic [31:0] pwdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error,
  input  logic        step
);

  // Flops of the checker
  // The script moves every flop on step to the solver's own step, so they
  // see each change of the clocks and resets. step itself is never read.
  logic started = 1'b0;

  always_ff @(posedge step) begin
    started <= 1'b1;
  end

  logic [31:0] prdata [2];
  logic        pready [2];
  logic        pslverr [2];
  logic        cmd_valid [2];
  logic        cmd_write [2];
  logic [11:0] cmd_addr [2];
  logic [31:0] cmd_wdata [2];

  dqm_apb_slave original (
    .pclk, .apb_rst_n, .clk, .core_rst_n, .test_mode,
    .psel, .penable, .pwrite, .paddr, .pwdata,
    .prdata (prdata[0]), .pready (pready[0]), .pslverr (pslverr[0]),
    .cmd_valid (cmd_valid[0]), .cmd_write (cmd_write[0]), .cmd_addr (cmd_addr[0]), .cmd_wdata (cmd_wdata[0]),
    .rsp_valid, .rsp_rdata, .rsp_error
  );

  dqm_apb_slave_changed changed (
    .pclk, .apb_rst_n, .clk, .core_rst_n, .test_mode,
    .psel, .penable, .pwrite, .paddr, .pwdata,
    .prdata (prdata[1]), .pready (pready[1]), .pslverr (pslverr[1]),
    .cmd_valid (cmd_valid[1]), .cmd_write (cmd_write[1]), .cmd_addr (cmd_addr[1]), .cmd_wdata (cmd_wdata[1]),
    .rsp_valid, .rsp_rdata, .rsp_error
  );

  // Same power-up state in both copies
  // Both copies are the same flops at power-up, so only the changed logic
  // may tell them apart. The core-side inputs stay free, which covers every
  // answer the register block can give.
  always_comb if (!started) begin
    assume (original.request == changed.request);
    assume (original.request_write == changed.request_write);
    assume (original.request_addr == changed.request_addr);
    assume (original.request_wdata == changed.request_wdata);
    assume (original.pready == changed.pready);
    assume (original.pslverr == changed.pslverr);
    assume (original.prdata == changed.prdata);
    assume (original.armed == changed.armed);
    assume (original.core_busy == changed.core_busy);
    assume (original.acknowledge == changed.acknowledge);
    assume (original.cmd_valid == changed.cmd_valid);
    assume (original.cmd_write == changed.cmd_write);
    assume (original.cmd_addr == changed.cmd_addr);
    assume (original.cmd_wdata == changed.cmd_wdata);
    assume (original.answer_rdata == changed.answer_rdata);
    assume (original.answer_error == changed.answer_error);
    assume (original.u_acknowledge_sync.stage1 == changed.u_acknowledge_sync.stage1);
    assume (original.u_acknowledge_sync.q == changed.u_acknowledge_sync.q);
    assume (original.u_busy_sync.stage1 == changed.u_busy_sync.stage1);
    assume (original.u_busy_sync.q == changed.u_busy_sync.q);
    assume (original.u_request_sync.stage1 == changed.u_request_sync.stage1);
    assume (original.u_request_sync.q == changed.u_request_sync.q);
    assume (original.u_core_up_sync.stage1 == changed.u_core_up_sync.stage1);
    assume (original.u_core_up_sync.stage2 == changed.u_core_up_sync.stage2);
  end

  // Both resets are applied at power-up
  // The interface's Resets section defines the state only from a reset.
  // Later resets, of any length, and test_mode stay free.
  always_comb if (!started) begin
    assume (!apb_rst_n);
    assume (!core_rst_n);
  end

  // Every pin in every step
  always_comb begin
    assert (prdata[0] == prdata[1]);
    assert (pready[0] == pready[1]);
    assert (pslverr[0] == pslverr[1]);
    assert (cmd_valid[0] == cmd_valid[1]);
    assert (cmd_write[0] == cmd_write[1]);
    assert (cmd_addr[0] == cmd_addr[1]);
    assert (cmd_wdata[0] == cmd_wdata[1]);
  end

endmodule
