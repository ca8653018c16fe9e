// APB3 slave with a four-phase handshake into the core clock domain
//
// The pclk side raises request with the address and data held in flops, and
// the core side issues one command to the register block, then raises
// acknowledge with the answer held until request falls. A busy level also
// comes back, so that after presetn alone we never start a request while the
// core still works on an old one. A core reset completes the access at once
// with pslverr, seen on pclk through a reset synchroniser of core_rst_n.
module dqm_apb_slave (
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
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [11:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        core_busy;
  logic [31:0] answer_rdata;
  logic        answer_error;

  // Crossings into pclk
  logic acknowledge_apb;
  logic core_busy_apb;
  logic core_up_apb;

  // Both reset high, so after presetn we wait until the core is seen idle
  dqm_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_apb)
  );

  dqm_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_busy),
    .q     (core_busy_apb)
  );

  dqm_reset_sync u_core_up_sync (
    .clk       (pclk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_up_apb)
  );

  // APB side, word accesses only
  logic access;
  logic [1:0] unused_byte_offset;

  assign unused_byte_offset = paddr[1:0];
  logic core_free;

  assign access = psel && penable && !pready;
  assign core_free = !acknowledge_apb && !core_busy_apb;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      if (request) begin
        if (!core_up_apb) begin
          request <= 1'b0;
          pready <= 1'b1;
          pslverr <= 1'b1;
          prdata <= '0;
        end else if (acknowledge_apb) begin
          request <= 1'b0;
          pready <= 1'b1;
          pslverr <= answer_error;
          prdata <= answer_rdata;
        end
      end else if (access) begin
        if (!core_up_apb) begin
          pready <= 1'b1;
          pslverr <= 1'b1;
          prdata <= '0;
        end else if (core_free) begin
          request <= 1'b1;
        end
      end
    end
  end

  // Held while request is high, so the core side reads them as stable data
  always_ff @(posedge pclk) begin
    if (access && !request && core_free && core_up_apb) begin
      request_write <= pwrite;
      request_addr <= paddr[13:2];
      request_wdata <= pwdata;
    end
  end

  // Core side, with busy and acknowledge as flops because both cross to pclk
  logic request_core;
  logic armed;
  logic take;

  // Resets high: a request still up across a core reset is never taken, and
  // the pclk side has already completed it with an error
  dqm_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign take = request_core && armed && !core_busy;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      core_busy <= 1'b0;
      acknowledge <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= take;

      if (!request_core) begin
        armed <= 1'b1;
      end else if (take) begin
        armed <= 1'b0;
      end

      // An answer for a request that has gone (presetn) is dropped
      if (take) begin
        core_busy <= 1'b1;
      end else if (core_busy && !acknowledge && rsp_valid) begin
        core_busy <= request_core;
        acknowledge <= request_core;
      end else if (acknowledge && !request_core) begin
        core_busy <= 1'b0;
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cmd_write <= request_write;
      cmd_addr <= request_addr;
      cmd_wdata <= request_wdata;
    end
    if (core_busy && !acknowledge && rsp_valid) begin
      answer_rdata <= rsp_rdata;
      answer_error <= rsp_error;
    end
  end

endmodule
