// Free nodes: a counter of never-used nodes, a free list threaded through
// the next field of the link SRAM, and one spare node ready for the next
// insert. Reset needs no SRAM initialisation because a node reaches the free
// list only after its link word has been written.
module dqm_port_nodes (
  input  logic       clk,
  input  logic       rst_n,

  output logic       spare_valid,
  output logic [7:0] spare_node,
  input  logic       take,
  output logic       list_full,

  input  logic       free_valid,
  input  logic [7:0] free_node,
  output logic       free_ack,

  output logic       push_request,
  output logic [7:0] push_address,
  output logic [7:0] push_next,
  input  logic       push_grant,

  output logic       pop_request,
  output logic [7:0] pop_address,
  input  logic       pop_grant,
  input  logic       pop_data_valid,
  input  logic [7:0] pop_data_next,

  output logic [8:0] free_count,
  output logic       idle
);

  logic [8:0] fresh;
  logic [7:0] free_head;
  logic [8:0] free_length;
  logic       pop_busy;
  logic       fresh_left;
  logic       direct;

  assign fresh_left = !fresh[8];

  // A freed node goes straight to the spare when there is none and no pop
  // is on its way to fill it
  assign direct = free_valid && !spare_valid && !pop_busy;

  assign push_request = free_valid && spare_valid && !pop_busy;
  assign push_address = free_node;
  assign push_next = free_head;

  assign pop_request = !spare_valid && !free_valid && !fresh_left && (free_length != 9'd0) && !pop_busy;
  assign pop_address = free_head;

  assign free_ack = direct || push_grant;

  assign list_full = !fresh_left && (free_length == 9'd0) && !spare_valid && !free_valid;

  assign free_count = (9'd256 - fresh) + free_length + {8'd0, spare_valid};
  assign idle = !pop_busy && !free_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 9'd0;
      free_head <= 8'd0;
      free_length <= 9'd0;
      pop_busy <= 1'b0;
      spare_valid <= 1'b0;
      spare_node <= 8'd0;
    end else begin
      if (take) begin
        spare_valid <= 1'b0;
      end

      if (direct) begin
        spare_valid <= 1'b1;
        spare_node <= free_node;
      end else if (!spare_valid && fresh_left) begin
        spare_valid <= 1'b1;
        spare_node <= fresh[7:0];
        fresh <= fresh + 9'd1;
      end else if (pop_data_valid) begin
        spare_valid <= 1'b1;
        spare_node <= free_head;
      end

      if (push_grant) begin
        free_head <= free_node;
      end else if (pop_data_valid) begin
        free_head <= pop_data_next;
      end

      if (pop_grant) begin
        pop_busy <= 1'b1;
      end else if (pop_data_valid) begin
        pop_busy <= 1'b0;
      end

      free_length <= free_length + {8'd0, push_grant} - {8'd0, pop_data_valid};
    end
  end

`ifndef SYNTHESIS
  // The checks arm at the first reset, because a simulation of the
  // netlist around this block may start in any state.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  nodes_take_spare: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    take |-> spare_valid);
`endif

endmodule
