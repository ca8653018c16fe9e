// Skip pointer renewal: a background pass over the tail in the SRAMs' free
// slots. It reads each node's link word in turn, keeps the last 16 nodes in
// a ring, and points the oldest one's skip word at the node just read. At
// the tail's end the nodes left in the ring are pointed at the last node.
module dqm_port_renew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        front_valid,
  input  logic [7:0]  front_node,
  input  logic [8:0]  tail_count,
  input  logic [7:0]  tail_last,

  input  logic        refill,
  input  logic [7:0]  refill_node,

  output logic        read_request,
  output logic [7:0]  read_address,
  input  logic        read_grant,
  input  logic        read_data_valid,
  input  logic [7:0]  read_next,
  input  logic [31:0] read_deadline,

  output logic        write_request,
  output logic [7:0]  write_address,
  output logic [47:0] write_data,
  input  logic        write_grant,

  output logic        idle
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    FLUSH,
    ABORT
  } state_t;

  state_t     state;
  logic [7:0] lead;
  logic       lead_last;
  logic [31:0] last_deadline;
  logic [7:0] ring [16];
  logic [3:0] ring_head;
  logic [4:0] ring_count;

  assign read_request = (state == READ) && !write_request;
  assign read_address = lead;
  assign idle = (state == IDLE) && !write_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lead <= 8'd0;
      lead_last <= 1'b0;
      last_deadline <= 32'd0;
      ring_head <= 4'd0;
      ring_count <= 5'd0;
      write_request <= 1'b0;
      write_address <= 8'd0;
      write_data <= 48'd0;
      for (int i = 0; i < 16; i++) begin
        ring[i] <= 8'd0;
      end
    end else begin
      state_t     next_state;
      logic [3:0] head;
      logic [4:0] count;
      logic       abort;
      logic       write_pending;

      next_state = state;
      head = ring_head;
      count = ring_count;
      write_pending = write_request && !write_grant;

      // The front leaves the tail: drop it from the ring and from a
      // pending write, and restart the pass if it was the lead
      abort = 1'b0;
      if (refill) begin
        if (count != 5'd0 && ring[head] == refill_node) begin
          head = head + 4'd1;
          count = count - 5'd1;
        end
        if (write_pending && write_address == refill_node) begin
          write_pending = 1'b0;
        end
        if ((state == READ || state == WAIT || state == FLUSH) && lead == refill_node) begin
          abort = 1'b1;
        end
      end

      case (state)
        IDLE: begin
          if (enable && front_valid && tail_count >= 9'd2) begin
            lead <= front_node;
            head = 4'd0;
            count = 5'd0;
            next_state = READ;
          end
        end

        READ: begin
          if (read_grant) begin
            lead_last <= (lead == tail_last);
            next_state = WAIT;
          end
        end

        WAIT: begin
          if (read_data_valid) begin
            if (count == 5'd16) begin
              write_pending = 1'b1;
              write_address <= ring[head];
              write_data <= {lead, 8'd16, read_deadline};
              head = head + 4'd1;
              count = count - 5'd1;
            end
            if (lead_last) begin
              last_deadline <= read_deadline;
              next_state = FLUSH;
            end else begin
              ring[head + count[3:0]] <= lead;
              count = count + 5'd1;
              lead <= read_next;
              next_state = READ;
            end
          end
        end

        FLUSH: begin
          if (!write_pending) begin
            if (count != 5'd0) begin
              write_pending = 1'b1;
              write_address <= ring[head];
              write_data <= {lead, 3'd0, count, last_deadline};
              head = head + 4'd1;
              count = count - 5'd1;
            end else begin
              next_state = IDLE;
            end
          end
        end

        default: begin
          if (read_data_valid) begin
            next_state = IDLE;
          end
        end
      endcase

      // A write set up against a removed lead is dropped with the pass
      if (abort || (!enable && state != IDLE)) begin
        count = 5'd0;
        write_pending = 1'b0;
        if (state == WAIT && !read_data_valid) begin
          next_state = ABORT;
        end else begin
          next_state = IDLE;
        end
      end

      state <= next_state;
      ring_head <= head;
      ring_count <= count;
      write_request <= write_pending;
    end
  end

endmodule
