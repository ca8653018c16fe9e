// Dequeue, expiry and the payload SRAM.
//
// An accepted request and an eviction (expiry or BIST drain) both take
// entry 0 of the cache one cycle after their decision and read its payload.
// A dequeue returns the payload on eg_data three cycles after the accepting
// edge; an eviction puts the flow and handle in the local drop register,
// which also carries the insert sequencer's drops.
module dqm_port_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic        drain,

  input  logic        deq_valid,
  output logic        deq_ready,
  output logic        eg_valid,
  input  logic        eg_ready,
  output logic [31:0] eg_data,

  input  logic        head_valid,
  input  logic [7:0]  head_node,
  input  logic [7:0]  head_flow,
  input  logic        head_expired,
  input  logic        insert_pending,
  output logic        take_head,

  output logic        free_valid,
  output logic [7:0]  free_node,
  input  logic        free_ack,

  input  logic        write_request,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  output logic        write_grant,

  input  logic        drop_request,
  input  logic [23:0] drop_data,
  output logic        drop_grant,

  output logic        local_valid,
  output logic [23:0] local_data,
  input  logic        local_taken,
  output logic        credit_drop,

  output logic        payload_men,
  output logic        payload_wen,
  output logic        payload_ren,
  output logic [7:0]  payload_address,
  output logic [31:0] payload_din,
  input  logic [31:0] payload_dout,
  output logic [31:0] payload_word,

  output logic        idle
);

  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_DEQUEUE = 2'd1;
  localparam logic [1:0] READ_EVICT = 2'd2;

  logic        request_busy;
  logic        evict_busy;
  logic        local_credit;
  logic [7:0]  take_node;
  logic [7:0]  evict_flow;
  logic [1:0]  read_kind;
  logic [1:0]  read_kind_sram;
  logic [1:0]  read_kind_word;

  // Entry 0 goes to an accepted request first; an expired entry is never
  // offered, so the two never meet in one cycle. Entry 0 leaves the cache
  // one cycle after the decision, so no decision is made while a cache
  // insert is due at the same edge, which could put a new entry ahead of it.
  logic accept;
  logic evict;

  assign deq_ready = running && head_valid && !head_expired && !drain && !request_busy && !take_head && !free_valid && !insert_pending;
  assign accept = deq_valid && deq_ready;
  assign evict = running && head_valid && (head_expired || drain) && !take_head && !evict_busy && !local_valid && !free_valid && !insert_pending;

  assign write_grant = write_request && !accept && !evict;
  assign drop_grant = drop_request && !local_valid && !evict_busy && !evict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_men <= 1'b0;
      payload_wen <= 1'b0;
      payload_address <= 8'd0;
      payload_din <= 32'd0;
      read_kind <= READ_NONE;
      read_kind_sram <= READ_NONE;
      read_kind_word <= READ_NONE;
      payload_word <= 32'd0;
    end else begin
      payload_men <= accept || evict || write_grant;
      payload_wen <= write_grant;
      if (accept || evict) begin
        payload_address <= head_node;
      end else if (write_grant) begin
        payload_address <= write_address;
        payload_din <= write_data;
      end
      if (accept) begin
        read_kind <= READ_DEQUEUE;
      end else if (evict) begin
        read_kind <= READ_EVICT;
      end else begin
        read_kind <= READ_NONE;
      end
      read_kind_sram <= read_kind;
      read_kind_word <= read_kind_sram;
      payload_word <= payload_dout;
    end
  end

  assign payload_ren = payload_men && !payload_wen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_head <= 1'b0;
      take_node <= 8'd0;
      request_busy <= 1'b0;
      evict_busy <= 1'b0;
      evict_flow <= 8'd0;
      free_valid <= 1'b0;
      free_node <= 8'd0;
      eg_valid <= 1'b0;
      eg_data <= 32'd0;
      local_valid <= 1'b0;
      local_data <= 24'd0;
      local_credit <= 1'b0;
    end else begin
      take_head <= accept || evict;
      if (accept || evict) begin
        take_node <= head_node;
      end

      // The node is free once it has left the cache
      if (take_head) begin
        free_valid <= 1'b1;
        free_node <= take_node;
      end else if (free_ack) begin
        free_valid <= 1'b0;
      end

      if (accept) begin
        request_busy <= 1'b1;
      end else if (eg_valid && eg_ready) begin
        request_busy <= 1'b0;
      end

      if (read_kind_word == READ_DEQUEUE) begin
        eg_valid <= 1'b1;
        eg_data <= payload_word;
      end else if (eg_ready) begin
        eg_valid <= 1'b0;
      end

      if (evict) begin
        evict_busy <= 1'b1;
        evict_flow <= head_flow;
      end

      if (local_taken) begin
        local_valid <= 1'b0;
      end
      if (read_kind_word == READ_EVICT) begin
        evict_busy <= 1'b0;
        local_valid <= 1'b1;
        local_data <= {evict_flow, payload_word[31:16]};
        local_credit <= 1'b0;
      end else if (drop_grant) begin
        local_valid <= 1'b1;
        local_data <= drop_data;
        local_credit <= 1'b1;
      end
    end
  end

  // A full-list or drain drop returns its credit once the chain has it
  assign credit_drop = local_taken && local_credit;

  assign idle = !request_busy && !evict_busy && !take_head && !free_valid && !local_valid;

`ifndef SYNTHESIS
  // The checks arm at the first reset, because a simulation of the
  // netlist around this block may start in any state.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  egress_request_owns_head: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(accept && evict));
  egress_no_expired_dequeue: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    accept |-> !head_expired);
  egress_free_not_lost: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    take_head |-> !free_valid || free_ack);
`endif

endmodule
