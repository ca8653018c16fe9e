// Node count of the port partition from reset, with free SRAM read data
//
// We prove that the tail never takes a new first node while it holds 256
// (mutant #33 of the partition differs from the RTL only there). A spill
// needs a full cache and an insert in flight, and a push ahead of the front
// needs the sequencer to hold the key's node, so the count of every node
// bounds the tail to 255 in both cases. The asserts below the count are the
// invariants that make it inductive.
`include "dqm_port_defs.svh"

module port_nodes #(
  parameter int HEAD_DEPTH = `DQM_HEAD_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  input  logic [1:0]  port_id,
  input  logic        enq_in_valid,
  input  logic [73:0] enq_in_data,
  input  logic [3:0]  credit_in,
  input  logic        time_in_valid,
  input  logic [31:0] time_in,
  input  logic        drop_in_valid,
  input  logic [23:0] drop_in_data,
  input  logic        drop_out_ready,
  input  logic [15:0] bist_cmd_in,
  input  logic [15:0] bist_stat_in,
  input  logic        deq_valid,
  input  logic        eg_ready
);

  dqm_port #(
    .HEAD_DEPTH (HEAD_DEPTH)
  ) dut (
    .clk, .rst_n, .test_mode, .scan_en, .scan_in, .scan_out (),
    .port_id,
    .enq_in_valid, .enq_in_data, .enq_out_valid (), .enq_out_data (),
    .credit_in, .credit_out (),
    .time_in_valid, .time_in, .time_out_valid (), .time_out (),
    .drop_in_valid, .drop_in_ready (), .drop_in_data,
    .drop_out_valid (), .drop_out_ready, .drop_out_data (),
    .bist_cmd_in, .bist_cmd_out (), .bist_stat_in, .bist_stat_out (),
    .deq_valid, .deq_ready (), .eg_valid (), .eg_ready, .eg_data ()
  );

  // Pins
  // The proof starts in reset, and rst_n stays free after that. Every other
  // pin is free in every cycle (BIST commands and drain included) except
  // test_mode, which the top drives from the TAP and which is low outside
  // the SCAN instruction. Scan and the other test modes are not covered.
  // The SRAM macros are black boxes with free read data, so whatever the
  // memories held, the proof covers it.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!test_mode);
  end

  // Names of the sequencer and tail encodings
  localparam logic [1:0] PLACE_READ = 2'd1;
  localparam logic [1:0] PLACE_WALK = 2'd3;
  localparam logic [1:0] KIND_FRONT = 2'd1;
  localparam logic [2:0] READ_WALK = 3'd1;
  localparam logic [2:0] READ_REFILL = 3'd2;
  localparam logic [2:0] READ_POP = 3'd3;

  function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
    return signed'(a - b) < 0;
  endfunction

  // The new first node of the tail, as the tail computes it
  logic push_front;

  assign push_front = dut.u_tail.spill_valid || (dut.u_tail.decide_grant && dut.u_tail.decide_kind == KIND_FRONT);

  // Node count, the same sum as the partition's own check
  logic [31:0] nodes;

  assign nodes = $countones(dut.cache_occupied) + dut.tail_count + dut.pending_count + dut.free_count
                 + 9'(dut.insert_holds_nodes) + dut.cache_insert_valid + dut.free_valid;

  // The same count with the free pool's terms in full width. The free count
  // is a 9-bit sum, so a state with a wrapped free count also meets the
  // check above and induction needs this one.
  logic [31:0] nodes_wide;

  assign nodes_wide = $countones(dut.cache_occupied) + dut.tail_count + dut.pending_count
                      + (32'd256 - dut.u_nodes.fresh) + dut.u_nodes.free_length + dut.u_nodes.spare_valid
                      + dut.insert_holds_nodes + dut.cache_insert_valid + dut.free_valid;

  // Read tags of the tail's SRAM pipeline
  logic [2:0] pop_tags;
  logic [2:0] refill_tags;
  logic       walk_tag_sram;
  logic       walk_tag_word;

  assign pop_tags = {dut.u_tail.read_kind == READ_POP, dut.u_tail.read_kind_sram == READ_POP, dut.u_tail.read_kind_word == READ_POP};
  assign refill_tags = {dut.u_tail.read_kind == READ_REFILL, dut.u_tail.read_kind_sram == READ_REFILL, dut.u_tail.read_kind_word == READ_REFILL};
  assign walk_tag_sram = dut.u_tail.read_kind_sram == READ_WALK;
  assign walk_tag_word = dut.u_tail.read_kind_word == READ_WALK;

  always_comb begin
    // Goal
    tail_front_push_bound: assert (!(push_front && dut.tail_count[8]));
    port_nodes_conserved: assert (nodes == 256);
    port_nodes_counted: assert (nodes_wide == 256);

    // Head cache
    cache_packed: assert (((dut.cache_occupied + 1'b1) & dut.cache_occupied) == '0);
    cache_spill_ready: assert (!(dut.cache_insert_valid && dut.cache_full) || earlier(dut.cache_insert_deadline, dut.cache_last_deadline));
    egress_take_clear: assert (!dut.take_head || (dut.head_valid && !dut.free_valid));

    // Free nodes
    nodes_fresh_bound: assert (dut.u_nodes.fresh <= 9'd256);
    nodes_pop_alone: assert (!dut.u_nodes.pop_busy || (!dut.u_nodes.spare_valid && dut.u_nodes.fresh[8] && dut.u_nodes.free_length != 9'd0));
    nodes_pop_tag: assert ($countones(pop_tags) <= 1 && (pop_tags == 3'd0 || dut.u_nodes.pop_busy));

    // Insert sequencer and walker
    insert_read_counted: assert (dut.u_insert.place_state != PLACE_READ || dut.pending_count != 9'd0);
    walk_owns_place: assert (!(dut.u_tail.walk_active || dut.u_tail.commit_pending) || dut.u_insert.place_state == PLACE_WALK);
    walk_or_commit: assert (!(dut.u_tail.walk_active && dut.u_tail.commit_pending));
    walk_read_active: assert (!dut.u_tail.walk_read || dut.u_tail.walk_active);
    walk_tag_sram_active: assert (!walk_tag_sram || (dut.u_tail.walk_active && !dut.u_tail.walk_read));
    walk_tag_word_active: assert (!walk_tag_word || (dut.u_tail.walk_active && dut.u_tail.walk_read));

    // Tail boundary
    tail_front_counted: assert (!dut.front_valid || dut.tail_count != 9'd0);
    tail_refill_counted: assert (!(dut.u_tail.refill_read_pending || dut.u_tail.refill_read_busy) || dut.tail_count != 9'd0);
    tail_refill_once: assert (!(dut.u_tail.refill_read_pending && dut.u_tail.refill_read_busy));
    tail_refill_tag: assert ($countones(refill_tags) <= 1 && (refill_tags == 3'd0 || dut.u_tail.refill_read_busy));
  end

`ifdef FRONT_PUSH_PROBE
  // Expected to fail: a push at the front of a tail of two nodes or more is
  // reachable under the same assumptions
  always_comb begin
    tail_front_push_reached: assert (!(push_front && dut.tail_count >= 9'd2));
  end
`endif

endmodule
