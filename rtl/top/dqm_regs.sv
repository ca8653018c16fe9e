// Register block and memory windows behind the APB slave
//
// We decode one command at a time. Registers answer in the next cycle. A
// memory window raises a request to the memory's owner, which runs it in a
// cycle when no read-modify-write of that memory is in flight, and we answer
// once the owner is done. Unmapped addresses answer with an error at once.
module dqm_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [11:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  output logic        ingress_enable,
  output logic        bist_start,
  input  logic [3:0]  list_empty,
  input  logic [17:0] bist_status,
  input  logic [31:0] now,

  // Memory windows: configuration, bucket, admit, drops
  output logic [3:0]  mem_request,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic        mem_upper,
  output logic [31:0] mem_wdata,
  input  logic        dispatcher_done,
  input  logic [31:0] dispatcher_rdata,
  input  logic        counters_done,
  input  logic [31:0] counters_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4451_4D01;

  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CONTROL   = 8'h01;
  localparam logic [7:0] REG_STATUS    = 8'h02;
  localparam logic [7:0] REG_BIST_CTRL = 8'h03;
  localparam logic [7:0] REG_BIST_FAIL = 8'h04;
  localparam logic [7:0] REG_TIME      = 8'h05;

  // Address decode, on word address bits 13:2
  logic       window_registers;
  logic       window_config;
  logic       window_bucket;
  logic       window_admit;
  logic       window_drops;
  logic       register_hit;
  logic [3:0] window_request;

  assign window_registers = (cmd_addr[11:8] == 4'b0000);
  assign window_config = (cmd_addr[11:8] == 4'b0001);
  assign window_bucket = (cmd_addr[11:9] == 3'b001);
  assign window_admit = (cmd_addr[11:9] == 3'b010);
  assign window_drops = (cmd_addr[11:8] == 4'b0110);
  assign register_hit = window_registers && (cmd_addr[7:0] <= REG_TIME);
  assign window_request = {window_drops, window_admit, window_bucket, window_config};

  // Register read mux
  logic [31:0] register_rdata;

  always_comb begin
    case (cmd_addr[7:0])
      REG_ID:        register_rdata = ID_VALUE;
      REG_CONTROL:   register_rdata = {31'b0, ingress_enable};
      REG_STATUS:    register_rdata = {22'b0, bist_status[17], bist_status[16], 4'b0, list_empty};
      REG_BIST_FAIL: register_rdata = {16'b0, bist_status[15:0]};
      REG_TIME:      register_rdata = now;
      default:       register_rdata = '0;
    endcase
  end

  // Command sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
      rsp_rdata <= '0;
      mem_request <= '0;
      ingress_enable <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      rsp_valid <= 1'b0;
      bist_start <= 1'b0;

      if (cmd_valid) begin
        if (register_hit) begin
          rsp_valid <= 1'b1;
          rsp_error <= 1'b0;
          rsp_rdata <= cmd_write ? 32'b0 : register_rdata;
          if (cmd_write && cmd_addr[7:0] == REG_CONTROL) begin
            ingress_enable <= cmd_wdata[0];
          end
          if (cmd_write && cmd_addr[7:0] == REG_BIST_CTRL) begin
            bist_start <= cmd_wdata[0];
          end
        end else if (window_request != 4'b0) begin
          mem_request <= window_request;
        end else begin
          rsp_valid <= 1'b1;
          rsp_error <= 1'b1;
          rsp_rdata <= '0;
        end
      end

      if (dispatcher_done || counters_done) begin
        mem_request <= '0;
        rsp_valid <= 1'b1;
        rsp_error <= 1'b0;
        rsp_rdata <= dispatcher_done ? dispatcher_rdata : counters_rdata;
      end
    end
  end

  // Memory command, held until done
  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      mem_write <= cmd_write;
      mem_wdata <= cmd_wdata;
      mem_upper <= !cmd_addr[0];
      if (window_config || window_drops) begin
        mem_addr <= cmd_addr[7:0];
      end else begin
        mem_addr <= cmd_addr[8:1];
      end
    end
  end

endmodule
