// Insert sequencer in two stages. The accept stage takes the oldest
// descriptor of the input buffer as soon as a node is free, writes its
// payload and returns the credit, so a port that walks slowly never holds
// the shared ingress stream. The place stage puts accepted descriptors into
// the cache, ahead of the tail's front, or by a walk, one at a time and in
// the order accepted. A descriptor that finds the place stage busy waits in
// the pending list, which is threaded through the next field of the link
// SRAM, and is read back from there when its turn comes.
module dqm_port_insert (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        drain,

  input  logic        buffer_valid,
  input  logic [71:0] buffer_data,
  output logic        buffer_pop,
  output logic        credit_pop,

  input  logic        spare_valid,
  input  logic [7:0]  spare_node,
  input  logic        list_full,
  output logic        take,

  output logic        payload_request,
  output logic [7:0]  payload_address,
  output logic [31:0] payload_data,
  input  logic        payload_grant,

  output logic        drop_request,
  output logic [23:0] drop_data,
  input  logic        drop_grant,

  // Pending list in the link SRAM
  output logic        append_request,
  output logic [7:0]  append_node,
  output logic [47:0] append_word,
  output logic        append_link,
  output logic [7:0]  append_previous,
  input  logic        append_grant,
  output logic        pending_read_request,
  output logic [7:0]  pending_read_address,
  input  logic        pending_read_grant,
  input  logic        pending_data_valid,
  input  logic [47:0] pending_data,

  input  logic        cache_full,
  input  logic [31:0] cache_last_deadline,
  input  logic        front_valid,
  input  logic [31:0] front_deadline,
  input  logic [8:0]  tail_count,

  output logic        decide_request,
  output logic [1:0]  decide_kind,
  output logic [31:0] key_deadline,
  output logic [7:0]  key_node,
  output logic [7:0]  key_flow,
  input  logic        decide_grant,
  input  logic        commit_grant,

  output logic [1:0]  holds_nodes,
  output logic [8:0]  pending_count,
  output logic        idle
);

  localparam logic [1:0] KIND_CACHE = 2'd0;
  localparam logic [1:0] KIND_FRONT = 2'd1;
  localparam logic [1:0] KIND_WALK = 2'd2;

  function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
    return signed'(a - b) < 0;
  endfunction

  typedef enum logic [1:0] {
    ACCEPT_IDLE,
    ACCEPT_PAYLOAD,
    ACCEPT_PASS
  } accept_state_t;

  typedef enum logic [1:0] {
    PLACE_IDLE,
    PLACE_READ,
    PLACE_DECIDE,
    PLACE_WALK
  } place_state_t;

  accept_state_t accept_state;
  place_state_t  place_state;

  // Descriptor {flow, deadline, handle, length}
  logic [7:0]  buffer_flow;
  logic [31:0] buffer_deadline;
  logic [15:0] buffer_handle;
  logic [15:0] buffer_length;

  assign buffer_flow = buffer_data[71:64];
  assign buffer_deadline = buffer_data[63:32];
  assign buffer_handle = buffer_data[31:16];
  assign buffer_length = buffer_data[15:0];

  // Accepted descriptor
  logic [7:0]  accept_node;
  logic [31:0] accept_deadline;
  logic [7:0]  accept_flow;
  logic [15:0] accept_handle;
  logic [15:0] accept_length;

  // Drop or accept
  // A port offered more than it can place drops at a backlog of
  // PENDING_LIMIT, so that its list is never further than that from sorted.
  localparam int PENDING_LIMIT = 64;

  logic backlog_full;
  logic drop_wanted;
  logic start;

  assign backlog_full = (pending_count >= 9'(PENDING_LIMIT));
  assign drop_wanted = (accept_state == ACCEPT_IDLE) && buffer_valid && (drain || list_full || backlog_full);
  assign drop_request = drop_wanted;
  assign drop_data = {buffer_flow, buffer_handle};
  assign start = (accept_state == ACCEPT_IDLE) && buffer_valid && !drain && !list_full && !backlog_full && spare_valid;

  assign buffer_pop = start || (drop_wanted && drop_grant);
  assign credit_pop = start;
  assign take = start;

  assign payload_request = (accept_state == ACCEPT_PAYLOAD);
  assign payload_address = accept_node;
  assign payload_data = {accept_handle, accept_length};

  // Pending list registers
  logic [7:0] pending_first;
  logic [7:0] pending_last;
  logic       successor_valid;
  logic [7:0] successor_node;

  // The accepted key goes straight to an idle place stage when nothing
  // waits ahead of it, otherwise it joins the pending list
  logic handover;
  logic reading;
  logic behind_read;
  logic pending_taken;

  assign reading = (place_state == PLACE_READ);
  assign handover = (accept_state == ACCEPT_PASS) && (place_state == PLACE_IDLE) && (pending_count == 9'd0);

  // The word of the node being read may already be out of the SRAM, so a
  // node appended right behind it is recorded here and not linked there
  assign behind_read = (reading || pending_read_grant) && (pending_count == 9'd1);

  assign append_request = (accept_state == ACCEPT_PASS) && !handover;
  assign append_node = accept_node;
  assign append_word = {8'd0, accept_flow, accept_deadline};
  assign append_link = (pending_count != 9'd0) && !behind_read;
  assign append_previous = pending_last;

  assign pending_read_request = (place_state == PLACE_IDLE) && (pending_count != 9'd0);
  assign pending_read_address = pending_first;
  assign pending_taken = reading && pending_data_valid;

  // Placement: into the cache, ahead of the front, or by a walk
  logic tail_empty;
  logic ahead_of_last;
  logic ahead_of_front;

  assign tail_empty = (tail_count == 9'd0);
  assign ahead_of_last = earlier(key_deadline, cache_last_deadline);
  assign ahead_of_front = tail_empty || earlier(key_deadline, front_deadline);

  always_comb begin
    if (cache_full ? ahead_of_last : ahead_of_front) begin
      decide_kind = KIND_CACHE;
    end else if (ahead_of_front) begin
      decide_kind = KIND_FRONT;
    end else begin
      decide_kind = KIND_WALK;
    end
  end

  assign decide_request = (place_state == PLACE_DECIDE) && (front_valid || tail_empty);

  assign holds_nodes = {1'b0, accept_state != ACCEPT_IDLE} + {1'b0, place_state == PLACE_DECIDE || place_state == PLACE_WALK};
  assign idle = (accept_state == ACCEPT_IDLE) && !buffer_valid && (place_state == PLACE_IDLE) && (pending_count == 9'd0);

  // Accept stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_state <= ACCEPT_IDLE;
      accept_node <= 8'd0;
      accept_deadline <= 32'd0;
      accept_flow <= 8'd0;
      accept_handle <= 16'd0;
      accept_length <= 16'd0;
    end else begin
      case (accept_state)
        ACCEPT_IDLE: begin
          if (start) begin
            accept_node <= spare_node;
            accept_deadline <= buffer_deadline;
            accept_flow <= buffer_flow;
            accept_handle <= buffer_handle;
            accept_length <= buffer_length;
            accept_state <= ACCEPT_PAYLOAD;
          end
        end

        ACCEPT_PAYLOAD: begin
          if (payload_grant) begin
            accept_state <= ACCEPT_PASS;
          end
        end

        default: begin
          if (handover || append_grant) begin
            accept_state <= ACCEPT_IDLE;
          end
        end
      endcase
    end
  end

  // Pending list
  logic [7:0] next_first;

  always_comb begin
    if (successor_valid) begin
      next_first = successor_node;
    end else if (append_grant && behind_read) begin
      next_first = accept_node;
    end else begin
      next_first = pending_data[47:40];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= 9'd0;
      pending_first <= 8'd0;
      pending_last <= 8'd0;
      successor_valid <= 1'b0;
      successor_node <= 8'd0;
    end else begin
      pending_count <= pending_count + {8'd0, append_grant} - {8'd0, pending_taken};

      if (pending_taken) begin
        pending_first <= next_first;
      end else if (append_grant && pending_count == 9'd0) begin
        pending_first <= accept_node;
      end

      if (append_grant) begin
        pending_last <= accept_node;
      end

      if (pending_taken) begin
        successor_valid <= 1'b0;
      end else if (append_grant && behind_read) begin
        successor_valid <= 1'b1;
        successor_node <= accept_node;
      end
    end
  end

  // Place stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_state <= PLACE_IDLE;
      key_deadline <= 32'd0;
      key_node <= 8'd0;
      key_flow <= 8'd0;
    end else begin
      case (place_state)
        PLACE_IDLE: begin
          if (handover) begin
            key_deadline <= accept_deadline;
            key_node <= accept_node;
            key_flow <= accept_flow;
            place_state <= PLACE_DECIDE;
          end else if (pending_read_grant) begin
            key_node <= pending_first;
            place_state <= PLACE_READ;
          end
        end

        PLACE_READ: begin
          if (pending_data_valid) begin
            key_deadline <= pending_data[31:0];
            key_flow <= pending_data[39:32];
            place_state <= PLACE_DECIDE;
          end
        end

        PLACE_DECIDE: begin
          if (decide_grant) begin
            place_state <= (decide_kind == KIND_WALK) ? PLACE_WALK : PLACE_IDLE;
          end
        end

        default: begin
          if (commit_grant) begin
            place_state <= PLACE_IDLE;
          end
        end
      endcase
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

  insert_pending_bound: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    pending_count <= 9'(PENDING_LIMIT));
  insert_read_in_turn: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    pending_read_grant |-> pending_read_request);
  insert_no_handover_past_pending: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    handover |-> pending_count == 9'd0 && !reading);
  insert_read_data_expected: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    pending_data_valid |-> reading);
`endif

endmodule
