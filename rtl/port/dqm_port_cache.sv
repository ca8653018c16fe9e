// Head cache: the first entries of the list, sorted, in flops.
//
// An insert broadcasts its key to every entry and each entry picks its next
// value from itself, its neighbours or the key, so the insert, a removal of
// entry 0 or both complete in one cycle. Equal deadlines keep arrival order:
// a key is placed after the entries that equal it. An insert into a full
// cache pushes the last entry out on the spill outputs.
module dqm_port_cache #(
  parameter int DEPTH = 40
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        insert_valid,
  input  logic [31:0] insert_deadline,
  input  logic [7:0]  insert_node,
  input  logic [7:0]  insert_flow,
  input  logic        remove,

  input  logic [31:0] time_next,

  output logic        head_valid,
  output logic [7:0]  head_node,
  output logic [7:0]  head_flow,
  output logic        head_expired,

  output logic        full,
  output logic [31:0] last_deadline,

  output logic        spill_valid,
  output logic [31:0] spill_deadline,
  output logic [7:0]  spill_node,
  output logic [7:0]  spill_flow,

  output logic [DEPTH-1:0] occupied
);

  // a is before b when a - b is negative; live deadlines lie within 2^30
  function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
    return signed'(a - b) < 0;
  endfunction

  logic [DEPTH-1:0] valid;
  logic [31:0]      deadline [DEPTH];
  logic [7:0]       node [DEPTH];
  logic [7:0]       flow [DEPTH];

  // Key goes ahead of entry j; an empty entry counts as later than any key
  logic [DEPTH:0] ahead;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      ahead[j] = !valid[j] || earlier(insert_deadline, deadline[j]);
    end
    ahead[DEPTH] = 1'b1;
  end

  // Next value of every entry
  logic [DEPTH-1:0] next_valid;
  logic [31:0]      next_deadline [DEPTH];
  logic [7:0]       next_node [DEPTH];
  logic [7:0]       next_flow [DEPTH];

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      logic take_key;
      logic take_lower;
      logic take_upper;
      if (remove && insert_valid) begin
        take_upper = !ahead[j+1];
        take_key = ahead[j+1] && (j == 0 || !ahead[j]);
        take_lower = 1'b0;
      end else if (remove) begin
        take_upper = 1'b1;
        take_key = 1'b0;
        take_lower = 1'b0;
      end else if (insert_valid) begin
        take_upper = 1'b0;
        take_key = ahead[j] && (j == 0 || !ahead[j-1]);
        take_lower = ahead[j] && j != 0 && ahead[j-1];
      end else begin
        take_upper = 1'b0;
        take_key = 1'b0;
        take_lower = 1'b0;
      end

      next_valid[j] = valid[j];
      next_deadline[j] = deadline[j];
      next_node[j] = node[j];
      next_flow[j] = flow[j];
      if (take_key) begin
        next_valid[j] = 1'b1;
        next_deadline[j] = insert_deadline;
        next_node[j] = insert_node;
        next_flow[j] = insert_flow;
      end else if (take_upper) begin
        if (j == DEPTH - 1) begin
          next_valid[j] = 1'b0;
        end else begin
          next_valid[j] = valid[j+1];
          next_deadline[j] = deadline[j+1];
          next_node[j] = node[j+1];
          next_flow[j] = flow[j+1];
        end
      end else if (take_lower) begin
        if (j != 0) begin
          next_valid[j] = valid[j-1];
          next_deadline[j] = deadline[j-1];
          next_node[j] = node[j-1];
          next_flow[j] = flow[j-1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      for (int j = 0; j < DEPTH; j++) begin
        deadline[j] <= 32'd0;
        node[j] <= 8'd0;
        flow[j] <= 8'd0;
      end
    end else begin
      valid <= next_valid;
      for (int j = 0; j < DEPTH; j++) begin
        deadline[j] <= next_deadline[j];
        node[j] <= next_node[j];
        flow[j] <= next_flow[j];
      end
    end
  end

  // Expiry of the next entry 0, compared in parallel so that the removal
  // and the key select come late
  logic expired_hold;
  logic expired_second;
  logic expired_key;
  logic next_expired;

  assign expired_hold = valid[0] && earlier(deadline[0], time_next);
  assign expired_second = valid[1] && earlier(deadline[1], time_next);
  assign expired_key = earlier(insert_deadline, time_next);

  always_comb begin
    if (remove && insert_valid) begin
      next_expired = ahead[1] ? expired_key : expired_second;
    end else if (remove) begin
      next_expired = expired_second;
    end else if (insert_valid) begin
      next_expired = ahead[0] ? expired_key : expired_hold;
    end else begin
      next_expired = expired_hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_expired <= 1'b0;
    end else begin
      head_expired <= next_expired;
    end
  end

  assign head_valid = valid[0];
  assign head_node = node[0];
  assign head_flow = flow[0];

  assign full = valid[DEPTH-1];
  assign last_deadline = deadline[DEPTH-1];
  assign occupied = valid;

  assign spill_valid = insert_valid && !remove && valid[DEPTH-1] && ahead[DEPTH-1];
  assign spill_deadline = deadline[DEPTH-1];
  assign spill_node = node[DEPTH-1];
  assign spill_flow = flow[DEPTH-1];

`ifndef SYNTHESIS
  // The checks arm at the first reset, because a simulation of the
  // netlist around this block may start in any state.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Integrity: entries packed from 0 and in deadline order
  for (genvar j = 0; j < DEPTH - 1; j++) begin : g_order
    cache_packed: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      valid[j+1] |-> valid[j]);
    cache_sorted: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      valid[j+1] |-> !earlier(deadline[j+1], deadline[j]));
  end

  cache_no_remove_empty: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    remove |-> valid[0]);
`endif

endmodule
