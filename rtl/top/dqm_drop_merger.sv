// Drop merger: policing drops and the drop chain onto the drop port
//
// The two sources take turns when both wait. A drop is taken only when the
// drop counter can take its flow in the same cycle, and the handle goes to an
// output register with a skid entry, so drop_ready reaches only flops and no
// handle is lost while it is low.
module dqm_drop_merger (
  input  logic        clk,
  input  logic        rst_n,

  // Policing drops and the chain from u_port0, {flow, handle}
  input  logic        police_valid,
  output logic        police_ready,
  input  logic [23:0] police_data,
  input  logic        chain_valid,
  output logic        chain_ready,
  input  logic [23:0] chain_data,

  // Drop port
  output logic        drop_valid,
  input  logic        drop_ready,
  output logic [15:0] drop_handle,

  // Drop counter
  output logic        count_valid,
  input  logic        count_ready,
  output logic [7:0]  count_flow,

  output logic        idle
);

  logic        prefer_chain;
  logic        pick_chain;
  logic        fire;
  logic [23:0] merged;
  logic        skid_valid;
  logic [15:0] skid_handle;
  logic        out_free;

  // Round robin
  assign pick_chain = chain_valid && (prefer_chain || !police_valid);
  assign merged = pick_chain ? chain_data : police_data;
  assign count_valid = (chain_valid || police_valid) && !skid_valid;
  assign count_flow = merged[23:16];
  assign fire = count_valid && count_ready;

  // Chain ready never depends on the chain's own valid
  assign chain_ready = !skid_valid && count_ready && (prefer_chain || !police_valid);
  assign police_ready = !skid_valid && count_ready && !pick_chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_chain <= 1'b0;
    end else if (fire) begin
      prefer_chain <= !pick_chain;
    end
  end

  // Output register and skid entry
  assign out_free = !drop_valid || drop_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      drop_valid <= skid_valid || fire;
      skid_valid <= 1'b0;
    end else if (fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      drop_handle <= skid_valid ? skid_handle : merged[15:0];
    end else if (fire) begin
      skid_handle <= merged[15:0];
    end
  end

  assign idle = !drop_valid && !skid_valid;

endmodule
