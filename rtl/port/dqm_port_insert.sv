// Insert sequencer: takes the oldest descriptor of the input buffer, gives
// it a node and writes its payload, then asks the boundary arbiter to place
// it in the cache, ahead of the tail's front, or by a walk. A descriptor
// that finds the list full, or arrives while the port drains for BIST, is
// passed to the drop path instead.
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

  output logic        holds_node,
  output logic        idle
);

  localparam logic [1:0] KIND_CACHE = 2'd0;
  localparam logic [1:0] KIND_FRONT = 2'd1;
  localparam logic [1:0] KIND_WALK = 2'd2;

  function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
    return signed'(a - b) < 0;
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    PAYLOAD,
    DECIDE,
    WALK
  } state_t;

  state_t      state;
  logic [15:0] handle;
  logic [15:0] length;

  // Descriptor {flow, deadline, handle, length}
  logic [7:0]  buffer_flow;
  logic [31:0] buffer_deadline;
  logic [15:0] buffer_handle;
  logic [15:0] buffer_length;

  assign buffer_flow = buffer_data[71:64];
  assign buffer_deadline = buffer_data[63:32];
  assign buffer_handle = buffer_data[31:16];
  assign buffer_length = buffer_data[15:0];

  // Drop or start
  logic drop_wanted;
  logic start;

  assign drop_wanted = (state == IDLE) && buffer_valid && (drain || list_full);
  assign drop_request = drop_wanted;
  assign drop_data = {buffer_flow, buffer_handle};
  assign start = (state == IDLE) && buffer_valid && !drain && !list_full && spare_valid;

  assign buffer_pop = start || (drop_wanted && drop_grant);
  assign credit_pop = start;
  assign take = start;

  assign payload_request = (state == PAYLOAD);
  assign payload_address = key_node;
  assign payload_data = {handle, length};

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

  assign decide_request = (state == DECIDE) && (front_valid || tail_empty);
  assign holds_node = (state != IDLE);
  assign idle = (state == IDLE) && !buffer_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      key_deadline <= 32'd0;
      key_node <= 8'd0;
      key_flow <= 8'd0;
      handle <= 16'd0;
      length <= 16'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            key_deadline <= buffer_deadline;
            key_node <= spare_node;
            key_flow <= buffer_flow;
            handle <= buffer_handle;
            length <= buffer_length;
            state <= PAYLOAD;
          end
        end

        PAYLOAD: begin
          if (payload_grant) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          if (decide_grant) begin
            state <= (decide_kind == KIND_WALK) ? WALK : IDLE;
          end
        end

        default: begin
          if (commit_grant) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
