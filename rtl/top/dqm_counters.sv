// Admit and drop counters per flow
module dqm_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiesce,

  // Admitted descriptors
  input  logic        admit_valid,
  output logic        admit_ready,
  input  logic [7:0]  admit_flow,
  input  logic [15:0] admit_length,

  // Drops of every cause
  input  logic        drop_valid,
  output logic        drop_ready,
  input  logic [7:0]  drop_flow,

  // APB windows: bit 0 admit, bit 1 drops
  input  logic [1:0]  mem_request,
  input  logic        mem_write,
  input  logic [7:0]  mem_addr,
  input  logic        mem_upper,
  input  logic [31:0] mem_wdata,
  output logic        mem_done,
  output logic [31:0] mem_rdata,

  // Admit memory, {frames, bytes}
  output logic        admit_men,
  output logic        admit_wen,
  output logic        admit_ren,
  output logic [7:0]  admit_addr,
  output logic [63:0] admit_din,
  output logic [63:0] admit_mask,
  input  logic [63:0] admit_dout,

  // Drop memory
  output logic        drops_men,
  output logic        drops_wen,
  output logic        drops_ren,
  output logic [7:0]  drops_addr,
  output logic [31:0] drops_din,
  output logic [31:0] drops_mask,
  input  logic [31:0] drops_dout,

  output logic        admit_idle,
  output logic        drops_idle
);

  logic        admit_done;
  logic [31:0] admit_rdata;
  logic        drops_done;
  logic [31:0] drops_rdata;

  dqm_counter_memory #(.WORDS(2)) u_admit (
    .clk             (clk),
    .rst_n           (rst_n),
    .quiesce         (quiesce),
    .count_valid     (admit_valid),
    .count_ready     (admit_ready),
    .count_addr      (admit_flow),
    .count_increment ({32'd1, 16'd0, admit_length}),
    .mem_request     (mem_request[0]),
    .mem_write       (mem_write),
    .mem_addr        (mem_addr),
    .mem_upper       (mem_upper),
    .mem_wdata       (mem_wdata),
    .mem_done        (admit_done),
    .mem_rdata       (admit_rdata),
    .ram_men         (admit_men),
    .ram_wen         (admit_wen),
    .ram_ren         (admit_ren),
    .ram_addr        (admit_addr),
    .ram_din         (admit_din),
    .ram_mask        (admit_mask),
    .ram_dout        (admit_dout),
    .idle            (admit_idle)
  );

  dqm_counter_memory #(.WORDS(1)) u_drops (
    .clk             (clk),
    .rst_n           (rst_n),
    .quiesce         (quiesce),
    .count_valid     (drop_valid),
    .count_ready     (drop_ready),
    .count_addr      (drop_flow),
    .count_increment (32'd1),
    .mem_request     (mem_request[1]),
    .mem_write       (mem_write),
    .mem_addr        (mem_addr),
    .mem_upper       (mem_upper),
    .mem_wdata       (mem_wdata),
    .mem_done        (drops_done),
    .mem_rdata       (drops_rdata),
    .ram_men         (drops_men),
    .ram_wen         (drops_wen),
    .ram_ren         (drops_ren),
    .ram_addr        (drops_addr),
    .ram_din         (drops_din),
    .ram_mask        (drops_mask),
    .ram_dout        (drops_dout),
    .idle            (drops_idle)
  );

  assign mem_done = admit_done || drops_done;
  assign mem_rdata = drops_done ? drops_rdata : admit_rdata;

endmodule
