// Skip pointer renewal: a background pass over the tail in the SRAMs' free
// slots. It reads each node's link word in turn, keeps the last 16 nodes in
// a ring, and points the oldest one's skip word at the node just read. At
// the tail's end the nodes left in the ring are pointed at the last node.
//
// When a node's word arrives in a free slot, the pass reads the next node
// straight from the registered word and writes the skip word in the same
// cycle, so it renews a node every two cycles between the walker's reads.
// Without a slot it keeps the next node and the write in registers. A write
// without a read (a held write, or a flush write at the tail's end) needs
// only the skip SRAM free, so back-to-back dequeues, whose refills and
// frees keep the link SRAM and the boundary busy, do not stall it.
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

  input  logic        slot,
  input  logic        write_slot,
  output logic        read,
  output logic [7:0]  read_address,
  input  logic        read_data_valid,
  input  logic [7:0]  read_next,
  input  logic [31:0] read_deadline,

  output logic        write,
  output logic [7:0]  write_address,
  output logic [47:0] write_data,

  output logic        idle
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    FLUSH,
    ABORT
  } state_t;

  state_t      state;
  logic [7:0]  lead;
  logic        lead_last;
  logic [31:0] last_deadline;
  logic [7:0]  ring [16];
  logic [3:0]  ring_head;
  logic [4:0]  ring_count;
  logic        held_write;
  logic [7:0]  held_address;
  logic [47:0] held_data;

  // The pass stays off the SRAMs in a refill cycle, so the ring and a held
  // write see the front leave before anything is issued against them.
  // go_flush is the slot of a write without a read.
  logic go;
  logic go_flush;
  logic arrived;

  assign go = enable && slot && !refill;
  assign go_flush = enable && write_slot && !refill;
  assign arrived = (state == WAIT) && read_data_valid;

  assign read = go && ((state == READ) || (arrived && !lead_last));
  assign read_address = arrived ? read_next : lead;

  // A held write goes first; otherwise the skip word of the oldest ring
  // node, when a node arrives with the ring full or while flushing
  always_comb begin
    write = 1'b0;
    write_address = held_address;
    write_data = held_data;
    if (held_write) begin
      write = go_flush;
    end else if (arrived && ring_count == 5'd16) begin
      write = go;
      write_address = ring[ring_head];
      write_data = {lead, 8'd16, read_deadline};
    end else if (state == FLUSH && ring_count != 5'd0) begin
      write = go_flush;
      write_address = ring[ring_head];
      write_data = {lead, 3'd0, ring_count, last_deadline};
    end
  end

  assign idle = (state == IDLE) && !held_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lead <= 8'd0;
      lead_last <= 1'b0;
      last_deadline <= 32'd0;
      ring_head <= 4'd0;
      ring_count <= 5'd0;
      held_write <= 1'b0;
      held_address <= 8'd0;
      held_data <= 48'd0;
      for (int i = 0; i < 16; i++) begin
        ring[i] <= 8'd0;
      end
    end else begin
      state_t     next_state;
      logic [3:0] head;
      logic [4:0] count;
      logic       abort;
      logic       hold;

      next_state = state;
      head = ring_head;
      count = ring_count;
      hold = held_write && !write;

      // The front leaves the tail: drop it from the ring and from a held
      // write, and restart the pass if it was the lead
      abort = 1'b0;
      if (refill) begin
        if (count != 5'd0 && ring[head] == refill_node) begin
          head = head + 4'd1;
          count = count - 5'd1;
        end
        if (hold && held_address == refill_node) begin
          hold = 1'b0;
        end
        if ((state == READ || state == WAIT || state == FLUSH) && lead == refill_node) begin
          abort = 1'b1;
        end
      end

      case (state)
        // A pass never starts on a front that leaves in the same cycle,
        // since it would then follow a freed node's next pointer
        IDLE: begin
          if (enable && front_valid && tail_count >= 9'd2 && !refill) begin
            lead <= front_node;
            head = 4'd0;
            count = 5'd0;
            next_state = READ;
          end
        end

        READ: begin
          if (read) begin
            lead_last <= (lead == tail_last);
            next_state = WAIT;
          end
        end

        WAIT: begin
          if (read_data_valid) begin
            if (count == 5'd16) begin
              if (!write) begin
                hold = 1'b1;
                held_address <= ring[head];
                held_data <= {lead, 8'd16, read_deadline};
              end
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
              lead_last <= (read_next == tail_last);
              next_state = read ? WAIT : READ;
            end
          end
        end

        FLUSH: begin
          if (write && !held_write) begin
            head = head + 4'd1;
            count = count - 5'd1;
          end else if (count == 5'd0 && !hold) begin
            next_state = IDLE;
          end
        end

        default: begin
          if (read_data_valid) begin
            next_state = IDLE;
          end
        end
      endcase

      // A write held against a removed lead is dropped with the pass. A read
      // still on its way is waited for, so a new pass never takes its word.
      if (abort || (!enable && state != IDLE)) begin
        count = 5'd0;
        hold = 1'b0;
        if (read || ((state == WAIT || state == ABORT) && !read_data_valid)) begin
          next_state = ABORT;
        end else begin
          next_state = IDLE;
        end
      end

      state <= next_state;
      ring_head <= head;
      ring_count <= count;
      held_write <= hold;
    end
  end

endmodule
