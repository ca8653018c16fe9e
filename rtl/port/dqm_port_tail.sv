// Tail of the list in the link and skip SRAMs, with the boundary to the
// head cache.
//
// The first tail node is held in the front registers. Spill, refill and the
// walk's commit pass one arbiter and keep the boundary busy until their SRAM
// accesses are done, so no read that loads the front registers can be
// overtaken by a write to the same word. The walker reads a node's link and
// skip words together and picks the next node from the registered words in
// the following cycle. The boundary and free-list accesses take the slots
// between its reads, and the renewal pass takes the slots they leave.
module dqm_port_tail (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  // Insert requests
  input  logic        decide_request,
  input  logic [1:0]  decide_kind,
  input  logic [31:0] key_deadline,
  input  logic [7:0]  key_node,
  input  logic [7:0]  key_flow,
  output logic        decide_grant,
  output logic        commit_grant,

  // Head cache port
  input  logic        cache_full,
  input  logic        spill_valid,
  input  logic [31:0] spill_deadline,
  input  logic [7:0]  spill_node,
  input  logic [7:0]  spill_flow,
  output logic        insert_valid,
  output logic [31:0] insert_deadline,
  output logic [7:0]  insert_node,
  output logic [7:0]  insert_flow,

  // Tail state
  output logic        front_valid,
  output logic [7:0]  front_node,
  output logic [31:0] front_deadline,
  output logic [8:0]  tail_count,
  output logic [7:0]  tail_last,
  output logic        refill,
  output logic        idle,

  // Free nodes
  input  logic        push_request,
  input  logic [7:0]  push_address,
  input  logic [7:0]  push_next,
  output logic        push_grant,
  input  logic        pop_request,
  input  logic [7:0]  pop_address,
  output logic        pop_grant,
  output logic        pop_data_valid,

  // Pending list
  input  logic        append_request,
  input  logic [7:0]  append_node,
  input  logic [47:0] append_word,
  input  logic        append_link,
  input  logic [7:0]  append_previous,
  output logic        append_grant,
  input  logic        pending_read_request,
  input  logic [7:0]  pending_read_address,
  output logic        pending_read_grant,
  output logic        pending_data_valid,

  // Skip renewal
  output logic        renew_slot,
  output logic        renew_write_slot,
  input  logic        renew_read,
  input  logic [7:0]  renew_read_address,
  output logic        renew_data_valid,
  input  logic        renew_write,
  input  logic [7:0]  renew_write_address,
  input  logic [47:0] renew_write_data,

  // Link and skip SRAM functional ports
  output logic        link_men,
  output logic        link_wen,
  output logic        link_ren,
  output logic [7:0]  link_address,
  output logic [47:0] link_din,
  output logic [47:0] link_mask,
  input  logic [47:0] link_dout,
  output logic        skip_men,
  output logic        skip_wen,
  output logic        skip_ren,
  output logic [7:0]  skip_address,
  output logic [47:0] skip_din,
  input  logic [47:0] skip_dout,

  output logic [47:0] link_word,
  output logic [47:0] skip_word
);

  localparam logic [1:0] KIND_CACHE = 2'd0;
  localparam logic [1:0] KIND_FRONT = 2'd1;
  localparam logic [1:0] KIND_WALK = 2'd2;

  localparam logic [2:0] READ_NONE = 3'd0;
  localparam logic [2:0] READ_WALK = 3'd1;
  localparam logic [2:0] READ_REFILL = 3'd2;
  localparam logic [2:0] READ_POP = 3'd3;
  localparam logic [2:0] READ_RENEW = 3'd4;
  localparam logic [2:0] READ_PENDING = 3'd5;

  localparam logic [47:0] MASK_ALL = {48{1'b1}};
  localparam logic [47:0] MASK_NEXT = {8'hff, 40'd0};

  function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
    return signed'(a - b) < 0;
  endfunction

  // Word layouts: link {next, flow, deadline}, skip {pointer, span, deadline}
  logic [7:0]  link_next;
  logic [7:0]  link_flow;
  logic [31:0] link_deadline;
  logic [7:0]  skip_pointer;
  logic [7:0]  skip_span;
  logic [31:0] skip_deadline;

  assign link_next = link_word[47:40];
  assign link_flow = link_word[39:32];
  assign link_deadline = link_word[31:0];
  assign skip_pointer = skip_word[47:40];
  assign skip_span = skip_word[39:32];
  assign skip_deadline = skip_word[31:0];

  // SRAM outputs go straight into flops, since the macro's read takes most
  // of the period at the slow corner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_word <= 48'd0;
      skip_word <= 48'd0;
    end else begin
      link_word <= link_dout;
      skip_word <= skip_dout;
    end
  end

  // Front registers and tail state
  logic [7:0]  front_flow;
  logic [7:0]  front_next;

  // Boundary work in progress
  logic        write1_pending;
  logic [7:0]  write1_address;
  logic [47:0] write1_link;
  logic [47:0] write1_skip;
  logic        write2_pending;
  logic [7:0]  write2_address;
  logic [7:0]  write2_next;
  logic        refill_read_pending;
  logic        refill_read_busy;
  logic [7:0]  refill_address;
  logic        boundary_busy;

  // Pending list writes
  logic        append1_pending;
  logic [7:0]  append1_address;
  logic [47:0] append1_word;
  logic        append2_pending;
  logic [7:0]  append2_address;
  logic [7:0]  append2_next;

  // Walker
  logic        walk_active;
  logic        walk_read;
  logic [31:0] walk_key;
  logic [7:0]  walk_previous;
  logic [7:0]  walk_current;
  logic        walk_known;
  logic        commit_pending;
  logic [7:0]  commit_previous;
  logic [7:0]  commit_successor;
  logic [31:0] commit_successor_deadline;
  logic        commit_at_end;

  // Read tags, aligned with the registered words
  logic [2:0]  read_kind;
  logic [2:0]  read_kind_sram;
  logic [2:0]  read_kind_word;

  assign boundary_busy = insert_valid || write1_pending || write2_pending || refill_read_pending || refill_read_busy;

  // Boundary arbiter: commit, then refill, then a new insert, except that a
  // waiting insert goes ahead of a third refill in a row
  logic walk_holds_front;
  logic refill_wanted;
  logic [1:0] refill_run;
  logic decide_first;

  assign walk_holds_front = (walk_active || commit_pending) && (walk_previous == front_node);
  assign refill_wanted = front_valid && !cache_full && !walk_holds_front;

  // refill_run counts the refills granted since the last insert or commit,
  // up to two. Requests accepted every 5 cycles want a new refill as soon
  // as the last one is done, and would otherwise keep every insert out
  // while the tail holds nodes. Two refills still go ahead of an insert, so
  // that after two dequeues the walk starts behind both refills and their
  // SRAM accesses fall outside its reads, where they cost the renewal pass
  // one slot each rather than two. At a port's rate the refill held back
  // finds the cache at least HEAD_DEPTH - 1 full; under requests every 5
  // cycles and in drains a refill takes as long as the gap between two
  // requests, and the cache can be further behind.
  assign decide_first = (refill_run == 2'd2) && decide_request;
  assign commit_grant = enable && !boundary_busy && commit_pending;
  assign refill = enable && !boundary_busy && !commit_pending && refill_wanted && !decide_first;
  assign decide_grant = enable && !boundary_busy && !commit_pending && (!refill_wanted || decide_first) && decide_request;

  // Walk step on the registered words of the current node
  logic walk_compare;
  logic current_not_after;
  logic skip_taken;
  logic current_is_last;
  logic [7:0] walk_address;

  logic walk_continue;

  assign walk_compare = (read_kind_word == READ_WALK);
  assign current_not_after = walk_known || !earlier(walk_key, link_deadline);
  assign skip_taken = (skip_span != 8'd0) && !earlier(walk_key, skip_deadline);
  assign current_is_last = (walk_current == tail_last);

  // The read issued in the cycle the walk stops is not tagged, so that its
  // word is never taken for a step
  assign walk_continue = !walk_compare || (current_not_after && (skip_taken || !current_is_last));

  always_comb begin
    if (!walk_compare) begin
      walk_address = walk_current;
    end else if (skip_taken) begin
      walk_address = skip_pointer;
    end else begin
      walk_address = link_next;
    end
  end

  // Slot scheduler for the cycle after this one. The walker owns every
  // second cycle while it runs.
  //
  // SRAM budget per 105-cycle frame with a full list and every insert
  // walking to the tail's end: the walk reads in at most 39 cycles and
  // leaves 66 slots. Commit takes 2, refill 1, a freed node 1 and the spare
  // node's pop 1. The renewal pass takes the slots left over, outside this
  // scheduler, at one node every two cycles, so it renews a 240-node tail
  // in about 500 cycles.
  logic slot_free;
  logic choose_write1;
  logic choose_write2;
  logic choose_refill;
  logic choose_push;
  logic choose_pop;
  logic choose_append1;
  logic choose_append2;
  logic choose_pending;
  logic boundary_slot;

  // Pending words belong to nodes outside the list, so their accesses never
  // meet a boundary, walk or free-list access on one word. Their own order
  // holds because an append is taken only with both of its writes done and
  // the pending read waits for them.
  assign slot_free = !(walk_active && !walk_read);
  assign choose_write1 = slot_free && write1_pending;
  assign choose_write2 = slot_free && !write1_pending && write2_pending;
  assign choose_refill = slot_free && !write1_pending && !write2_pending && refill_read_pending;
  assign boundary_slot = slot_free && !write1_pending && !write2_pending && !refill_read_pending;
  assign choose_append1 = boundary_slot && append1_pending;
  assign choose_append2 = boundary_slot && !append1_pending && append2_pending;
  assign choose_push = boundary_slot && !append1_pending && !append2_pending && !boundary_busy && push_request;
  assign choose_pop = boundary_slot && !append1_pending && !append2_pending && !boundary_busy && !push_request && pop_request;
  assign choose_pending = boundary_slot && !append1_pending && !append2_pending && !(!boundary_busy && (push_request || pop_request))
                          && enable && pending_read_request;

  assign push_grant = choose_push;
  assign pop_grant = choose_pop;
  assign pending_read_grant = choose_pending;
  assign append_grant = enable && append_request && !append1_pending && !append2_pending;

  logic        port_link_men;
  logic        port_link_wen;
  logic [7:0]  port_link_address;
  logic [47:0] port_link_din;
  logic [47:0] port_link_mask;
  logic        port_skip_men;
  logic        port_skip_wen;
  logic [7:0]  port_skip_address;
  logic [47:0] port_skip_din;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_link_men <= 1'b0;
      port_link_wen <= 1'b0;
      port_link_address <= 8'd0;
      port_link_din <= 48'd0;
      port_link_mask <= 48'd0;
      port_skip_men <= 1'b0;
      port_skip_wen <= 1'b0;
      port_skip_address <= 8'd0;
      port_skip_din <= 48'd0;
      read_kind <= READ_NONE;
    end else begin
      port_link_men <= choose_write1 || choose_write2 || choose_refill || choose_append1 || choose_append2 || choose_push || choose_pop || choose_pending;
      port_link_wen <= choose_write1 || choose_write2 || choose_append1 || choose_append2 || choose_push;
      port_link_mask <= (choose_write1 || choose_append1) ? MASK_ALL : MASK_NEXT;
      if (choose_write1) begin
        port_link_address <= write1_address;
        port_link_din <= write1_link;
      end else if (choose_write2) begin
        port_link_address <= write2_address;
        port_link_din <= {write2_next, 40'd0};
      end else if (choose_refill) begin
        port_link_address <= refill_address;
      end else if (choose_append1) begin
        port_link_address <= append1_address;
        port_link_din <= append1_word;
      end else if (choose_append2) begin
        port_link_address <= append2_address;
        port_link_din <= {append2_next, 40'd0};
      end else if (choose_pending) begin
        port_link_address <= pending_read_address;
      end else if (choose_push) begin
        port_link_address <= push_address;
        port_link_din <= {push_next, 40'd0};
      end else if (choose_pop) begin
        port_link_address <= pop_address;
      end

      port_skip_men <= choose_write1;
      port_skip_wen <= choose_write1;
      if (choose_write1) begin
        port_skip_address <= write1_address;
        port_skip_din <= write1_skip;
      end

      if (choose_refill) begin
        read_kind <= READ_REFILL;
      end else if (choose_pop) begin
        read_kind <= READ_POP;
      end else if (choose_pending) begin
        read_kind <= READ_PENDING;
      end else begin
        read_kind <= READ_NONE;
      end
    end
  end

  // The renewal pass reads in a cycle that neither the walker nor the port
  // registers use, and only while the boundary is quiet, so that it never
  // reads a link word with a commit or refill write still due. Its writes
  // without a read (a held write and the flush) go to the skip SRAM alone
  // and need only that SRAM free.
  assign renew_slot = !walk_read && !port_link_men && !port_skip_men && !boundary_busy;
  assign renew_write_slot = !walk_read && !port_skip_men;

  // SRAM pins: the walker's and the renewal pass's addresses come from the
  // registered words; everything else comes from the port registers
  assign link_men = walk_read || port_link_men || renew_read;
  assign link_wen = port_link_wen;
  assign link_ren = walk_read || (port_link_men && !port_link_wen) || renew_read;
  assign link_address = walk_read ? walk_address : (port_link_men ? port_link_address : renew_read_address);
  assign link_din = port_link_din;
  assign link_mask = port_link_mask;

  assign skip_men = walk_read || port_skip_men || renew_write;
  assign skip_wen = port_skip_wen || renew_write;
  assign skip_ren = walk_read;
  assign skip_address = walk_read ? walk_address : (port_skip_men ? port_skip_address : renew_write_address);
  assign skip_din = port_skip_men ? port_skip_din : renew_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_kind_sram <= READ_NONE;
      read_kind_word <= READ_NONE;
    end else begin
      if (walk_read && walk_continue) begin
        read_kind_sram <= READ_WALK;
      end else if (renew_read) begin
        read_kind_sram <= READ_RENEW;
      end else begin
        read_kind_sram <= read_kind;
      end
      read_kind_word <= read_kind_sram;
    end
  end

  assign pop_data_valid = (read_kind_word == READ_POP);
  assign renew_data_valid = (read_kind_word == READ_RENEW);
  assign pending_data_valid = (read_kind_word == READ_PENDING);

  // Pending list writes: the node's own word, then its predecessor's next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      append1_pending <= 1'b0;
      append1_address <= 8'd0;
      append1_word <= 48'd0;
      append2_pending <= 1'b0;
      append2_address <= 8'd0;
      append2_next <= 8'd0;
    end else begin
      if (append_grant) begin
        append1_pending <= 1'b1;
        append1_address <= append_node;
        append1_word <= append_word;
        append2_pending <= append_link;
        append2_address <= append_previous;
        append2_next <= append_node;
      end else begin
        if (choose_append1) begin
          append1_pending <= 1'b0;
        end
        if (choose_append2) begin
          append2_pending <= 1'b0;
        end
      end
    end
  end

  // Boundary and walker state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      front_node <= 8'd0;
      front_deadline <= 32'd0;
      front_flow <= 8'd0;
      front_next <= 8'd0;
      tail_count <= 9'd0;
      tail_last <= 8'd0;
      insert_valid <= 1'b0;
      insert_deadline <= 32'd0;
      insert_node <= 8'd0;
      insert_flow <= 8'd0;
      write1_pending <= 1'b0;
      write1_address <= 8'd0;
      write1_link <= 48'd0;
      write1_skip <= 48'd0;
      write2_pending <= 1'b0;
      write2_address <= 8'd0;
      write2_next <= 8'd0;
      refill_read_pending <= 1'b0;
      refill_read_busy <= 1'b0;
      refill_address <= 8'd0;
      walk_active <= 1'b0;
      walk_read <= 1'b0;
      walk_key <= 32'd0;
      walk_previous <= 8'd0;
      walk_current <= 8'd0;
      walk_known <= 1'b0;
      commit_pending <= 1'b0;
      commit_previous <= 8'd0;
      commit_successor <= 8'd0;
      commit_successor_deadline <= 32'd0;
      commit_at_end <= 1'b0;
      refill_run <= 2'd0;
    end else begin
      logic        push_front;
      logic [31:0] push_deadline;
      logic [7:0]  push_node;
      logic [7:0]  push_flow;

      if (refill) begin
        refill_run <= (refill_run == 2'd2) ? 2'd2 : refill_run + 2'd1;
      end else if (decide_grant || commit_grant) begin
        refill_run <= 2'd0;
      end

      // Cache insert port
      insert_valid <= 1'b0;
      if (decide_grant && decide_kind == KIND_CACHE) begin
        insert_valid <= 1'b1;
        insert_deadline <= key_deadline;
        insert_node <= key_node;
        insert_flow <= key_flow;
      end else if (refill) begin
        insert_valid <= 1'b1;
        insert_deadline <= front_deadline;
        insert_node <= front_node;
        insert_flow <= front_flow;
      end

      // A new first node: a spill from the cache or an insert ahead of
      // the front
      push_front = 1'b0;
      push_deadline = key_deadline;
      push_node = key_node;
      push_flow = key_flow;
      if (spill_valid) begin
        push_front = 1'b1;
        push_deadline = spill_deadline;
        push_node = spill_node;
        push_flow = spill_flow;
      end else if (decide_grant && decide_kind == KIND_FRONT) begin
        push_front = 1'b1;
      end

      if (choose_write1) begin
        write1_pending <= 1'b0;
      end
      if (choose_write2) begin
        write2_pending <= 1'b0;
      end

      if (push_front) begin
        front_valid <= 1'b1;
        front_node <= push_node;
        front_deadline <= push_deadline;
        front_flow <= push_flow;
        front_next <= front_node;
        tail_count <= tail_count + 9'd1;
        if (tail_count == 9'd0) begin
          tail_last <= push_node;
        end
        write1_pending <= 1'b1;
        write1_address <= push_node;
        write1_link <= {front_node, push_flow, push_deadline};
        write1_skip <= {front_node, 7'd0, tail_count != 9'd0, front_deadline};
      end

      // Refill: the front moves into the cache and the next node's word is
      // read into the front registers
      if (refill) begin
        front_valid <= 1'b0;
        tail_count <= tail_count - 9'd1;
        if (tail_count != 9'd1) begin
          refill_read_pending <= 1'b1;
          refill_address <= front_next;
        end
      end
      if (choose_refill) begin
        refill_read_pending <= 1'b0;
        refill_read_busy <= 1'b1;
      end
      if (read_kind_word == READ_REFILL) begin
        refill_read_busy <= 1'b0;
        front_valid <= 1'b1;
        front_node <= refill_address;
        front_deadline <= link_deadline;
        front_flow <= link_flow;
        front_next <= link_next;
      end

      // Walk start at the front, which the insert has already found not
      // after its key
      if (decide_grant && decide_kind == KIND_WALK) begin
        walk_active <= 1'b1;
        walk_read <= 1'b0;
        walk_key <= key_deadline;
        walk_previous <= front_node;
        walk_current <= front_node;
        walk_known <= 1'b1;
      end else begin
        walk_read <= walk_active && !walk_read;
      end

      if (walk_compare) begin
        if (!current_not_after) begin
          walk_active <= 1'b0;
          commit_pending <= 1'b1;
          commit_previous <= walk_previous;
          commit_successor <= walk_current;
          commit_successor_deadline <= link_deadline;
          commit_at_end <= 1'b0;
        end else if (skip_taken) begin
          walk_previous <= walk_current;
          walk_current <= skip_pointer;
          walk_known <= 1'b1;
        end else if (current_is_last) begin
          walk_active <= 1'b0;
          commit_pending <= 1'b1;
          commit_previous <= walk_current;
          commit_successor <= 8'd0;
          commit_successor_deadline <= 32'd0;
          commit_at_end <= 1'b1;
        end else begin
          walk_previous <= walk_current;
          walk_current <= link_next;
          walk_known <= 1'b0;
        end
      end

      // Commit: link the new node behind the insert point
      if (commit_grant) begin
        commit_pending <= 1'b0;
        tail_count <= tail_count + 9'd1;
        if (commit_previous == front_node) begin
          front_next <= key_node;
        end
        if (commit_at_end) begin
          tail_last <= key_node;
        end
        write1_pending <= 1'b1;
        write1_address <= key_node;
        write1_link <= {commit_successor, key_flow, key_deadline};
        write1_skip <= {commit_successor, 7'd0, !commit_at_end, commit_successor_deadline};
        write2_pending <= 1'b1;
        write2_address <= commit_previous;
        write2_next <= key_node;
      end
    end
  end

  assign idle = !walk_active && !commit_pending && !boundary_busy && !append1_pending && !append2_pending;

`ifndef SYNTHESIS
  // The checks arm at the first reset, because a simulation of the
  // netlist around this block may start in any state.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Boundary rules
  tail_one_grant: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    $onehot0({commit_grant, refill, decide_grant, spill_valid}));
  tail_front_consistent: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    front_valid |-> tail_count != 9'd0);
  tail_count_bound: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    tail_count <= 9'd256);
  tail_refill_holds_walk: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    refill |-> !((walk_active || commit_pending) && walk_previous == front_node));
  tail_walk_in_free_slot: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    walk_read |-> !port_link_men && !port_skip_men);
  tail_renew_in_free_slot: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    renew_read |-> renew_slot);
  tail_renew_write_in_free_slot: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    renew_write |-> renew_write_slot);
`endif

endmodule
