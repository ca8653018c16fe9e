// Port partition: one egress port's deadline-ordered list with its hop chains
`include "dqm_port_defs.svh"

module dqm_port #(
  parameter int HEAD_DEPTH = `DQM_HEAD_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [1:0]  port_id,

  input  logic        enq_in_valid,
  input  logic [73:0] enq_in_data,
  output logic        enq_out_valid,
  output logic [73:0] enq_out_data,

  input  logic [3:0]  credit_in,
  output logic [3:0]  credit_out,

  input  logic        time_in_valid,
  input  logic [31:0] time_in,
  output logic        time_out_valid,
  output logic [31:0] time_out,

  input  logic        drop_in_valid,
  output logic        drop_in_ready,
  input  logic [23:0] drop_in_data,
  output logic        drop_out_valid,
  input  logic        drop_out_ready,
  output logic [23:0] drop_out_data,

  input  logic [15:0] bist_cmd_in,
  output logic [15:0] bist_cmd_out,
  input  logic [15:0] bist_stat_in,
  output logic [15:0] bist_stat_out,

  input  logic        deq_valid,
  output logic        deq_ready,
  output logic        eg_valid,
  input  logic        eg_ready,
  output logic [31:0] eg_data
);

  // Scan chains are stitched in the layout
  assign scan_out = 4'd0;

  // Local reset
  logic reset_n;
  logic running;

  dqm_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // BIST command hop; the partition acts on the registered copy
  logic drain;
  logic bist_active;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_cmd_out <= 16'd0;
    end else begin
      bist_cmd_out <= bist_cmd_in;
    end
  end

  assign drain = bist_cmd_out[15];
  assign bist_active = bist_cmd_out[13];

  // Time hop; a cycle without a valid time keeps the last one
  logic [31:0] time_next;

  assign time_next = time_in_valid ? time_in : time_out;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      time_out_valid <= 1'b0;
      time_out <= 32'd0;
    end else begin
      time_out_valid <= time_in_valid;
      time_out <= time_next;
    end
  end

  // Enqueue hop: this port's descriptors stop here
  logic enq_here;
  logic enq_take;

  assign enq_here = (enq_in_data[73:72] == port_id);
  assign enq_take = running && enq_in_valid && enq_here;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enq_out_valid <= 1'b0;
      enq_out_data <= 74'd0;
    end else begin
      enq_out_valid <= enq_in_valid && !enq_here;
      enq_out_data <= enq_in_data;
    end
  end

  // Credit hop
  logic       credit;
  logic [3:0] credit_own;

  always_comb begin
    credit_own = 4'd0;
    credit_own[port_id] = credit;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credit_out <= 4'd0;
    end else begin
      credit_out <= credit_in | credit_own;
    end
  end

  // Input buffer
  logic        buffer_valid;
  logic [71:0] buffer_data;
  logic        buffer_pop;
  logic        buffer_empty;
  logic        credit_pop;
  logic        credit_drop;

  dqm_port_inbuf u_inbuf (
    .clk         (clk),
    .rst_n       (reset_n),
    .push        (enq_take),
    .push_data   (enq_in_data[71:0]),
    .head_valid  (buffer_valid),
    .head_data   (buffer_data),
    .pop         (buffer_pop),
    .credit_pop  (credit_pop),
    .credit_drop (credit_drop),
    .credit      (credit),
    .empty       (buffer_empty)
  );

  // Head cache
  logic                  cache_insert_valid;
  logic [31:0]           cache_insert_deadline;
  logic [7:0]            cache_insert_node;
  logic [7:0]            cache_insert_flow;
  logic                  take_head;
  logic                  head_valid;
  logic [7:0]            head_node;
  logic [7:0]            head_flow;
  logic                  head_expired;
  logic                  cache_full;
  logic [31:0]           cache_last_deadline;
  logic                  spill_valid;
  logic [31:0]           spill_deadline;
  logic [7:0]            spill_node;
  logic [7:0]            spill_flow;
  logic [HEAD_DEPTH-1:0] cache_occupied;

  dqm_port_cache #(
    .DEPTH (HEAD_DEPTH)
  ) u_cache (
    .clk             (clk),
    .rst_n           (reset_n),
    .insert_valid    (cache_insert_valid),
    .insert_deadline (cache_insert_deadline),
    .insert_node     (cache_insert_node),
    .insert_flow     (cache_insert_flow),
    .remove          (take_head),
    .time_next       (time_out),
    .head_valid      (head_valid),
    .head_node       (head_node),
    .head_flow       (head_flow),
    .head_expired    (head_expired),
    .full            (cache_full),
    .last_deadline   (cache_last_deadline),
    .spill_valid     (spill_valid),
    .spill_deadline  (spill_deadline),
    .spill_node      (spill_node),
    .spill_flow      (spill_flow),
    .occupied        (cache_occupied)
  );

  // Free nodes
  logic       spare_valid;
  logic [7:0] spare_node;
  logic       spare_take;
  logic       list_full;
  logic       free_valid;
  logic [7:0] free_node;
  logic       free_ack;
  logic       push_request;
  logic [7:0] push_address;
  logic [7:0] push_next;
  logic       push_grant;
  logic       pop_request;
  logic [7:0] pop_address;
  logic       pop_grant;
  logic       pop_data_valid;
  logic [8:0] free_count;
  logic       nodes_idle;
  logic [47:0] link_word;
  logic [47:0] skip_word;

  dqm_port_nodes u_nodes (
    .clk            (clk),
    .rst_n          (reset_n),
    .spare_valid    (spare_valid),
    .spare_node     (spare_node),
    .take           (spare_take),
    .list_full      (list_full),
    .free_valid     (free_valid),
    .free_node      (free_node),
    .free_ack       (free_ack),
    .push_request   (push_request),
    .push_address   (push_address),
    .push_next      (push_next),
    .push_grant     (push_grant),
    .pop_request    (pop_request),
    .pop_address    (pop_address),
    .pop_grant      (pop_grant),
    .pop_data_valid (pop_data_valid),
    .pop_data_next  (link_word[47:40]),
    .free_count     (free_count),
    .idle           (nodes_idle)
  );

  // Insert sequencer
  logic        payload_write_request;
  logic [7:0]  payload_write_address;
  logic [31:0] payload_write_data;
  logic        payload_write_grant;
  logic        insert_drop_request;
  logic [23:0] insert_drop_data;
  logic        insert_drop_grant;
  logic        front_valid;
  logic [7:0]  front_node;
  logic [31:0] front_deadline;
  logic [8:0]  tail_count;
  logic [7:0]  tail_last;
  logic        decide_request;
  logic [1:0]  decide_kind;
  logic [31:0] key_deadline;
  logic [7:0]  key_node;
  logic [7:0]  key_flow;
  logic        decide_grant;
  logic        commit_grant;
  logic [1:0]  insert_holds_nodes;
  logic [8:0]  pending_count;
  logic        insert_idle;
  logic        append_request;
  logic [7:0]  append_node;
  logic [47:0] append_word;
  logic        append_link;
  logic [7:0]  append_previous;
  logic        append_grant;
  logic        pending_read_request;
  logic [7:0]  pending_read_address;
  logic        pending_read_grant;
  logic        pending_data_valid;

  dqm_port_insert u_insert (
    .clk                 (clk),
    .rst_n               (reset_n),
    .drain               (drain),
    .buffer_valid        (buffer_valid),
    .buffer_data         (buffer_data),
    .buffer_pop          (buffer_pop),
    .credit_pop          (credit_pop),
    .spare_valid         (spare_valid),
    .spare_node          (spare_node),
    .list_full           (list_full),
    .take                (spare_take),
    .payload_request     (payload_write_request),
    .payload_address     (payload_write_address),
    .payload_data        (payload_write_data),
    .payload_grant       (payload_write_grant),
    .drop_request        (insert_drop_request),
    .drop_data           (insert_drop_data),
    .drop_grant          (insert_drop_grant),
    .append_request      (append_request),
    .append_node         (append_node),
    .append_word         (append_word),
    .append_link         (append_link),
    .append_previous     (append_previous),
    .append_grant        (append_grant),
    .pending_read_request (pending_read_request),
    .pending_read_address (pending_read_address),
    .pending_read_grant  (pending_read_grant),
    .pending_data_valid  (pending_data_valid),
    .pending_data        (link_word),
    .cache_full          (cache_full),
    .cache_last_deadline (cache_last_deadline),
    .front_valid         (front_valid),
    .front_deadline      (front_deadline),
    .tail_count          (tail_count),
    .decide_request      (decide_request),
    .decide_kind         (decide_kind),
    .key_deadline        (key_deadline),
    .key_node            (key_node),
    .key_flow            (key_flow),
    .decide_grant        (decide_grant),
    .commit_grant        (commit_grant),
    .holds_nodes         (insert_holds_nodes),
    .pending_count       (pending_count),
    .idle                (insert_idle)
  );

  // Tail, walker and the link and skip SRAMs
  logic        refill;
  logic        tail_idle;
  logic        renew_slot;
  logic        renew_write_slot;
  logic        renew_read;
  logic [7:0]  renew_read_address;
  logic        renew_data_valid;
  logic        renew_write;
  logic [7:0]  renew_write_address;
  logic [47:0] renew_write_data;
  logic        renew_idle;
  logic        link_men;
  logic        link_wen;
  logic        link_ren;
  logic [7:0]  link_address;
  logic [47:0] link_din;
  logic [47:0] link_mask;
  logic [47:0] link_dout;
  logic        skip_men;
  logic        skip_wen;
  logic        skip_ren;
  logic [7:0]  skip_address;
  logic [47:0] skip_din;
  logic [47:0] skip_dout;

  dqm_port_tail u_tail (
    .clk                 (clk),
    .rst_n               (reset_n),
    .enable              (!bist_active),
    .decide_request      (decide_request),
    .decide_kind         (decide_kind),
    .key_deadline        (key_deadline),
    .key_node            (key_node),
    .key_flow            (key_flow),
    .decide_grant        (decide_grant),
    .commit_grant        (commit_grant),
    .cache_full          (cache_full),
    .spill_valid         (spill_valid),
    .spill_deadline      (spill_deadline),
    .spill_node          (spill_node),
    .spill_flow          (spill_flow),
    .insert_valid        (cache_insert_valid),
    .insert_deadline     (cache_insert_deadline),
    .insert_node         (cache_insert_node),
    .insert_flow         (cache_insert_flow),
    .front_valid         (front_valid),
    .front_node          (front_node),
    .front_deadline      (front_deadline),
    .tail_count          (tail_count),
    .tail_last           (tail_last),
    .refill              (refill),
    .idle                (tail_idle),
    .push_request        (push_request),
    .push_address        (push_address),
    .push_next           (push_next),
    .push_grant          (push_grant),
    .pop_request         (pop_request),
    .pop_address         (pop_address),
    .pop_grant           (pop_grant),
    .pop_data_valid      (pop_data_valid),
    .append_request      (append_request),
    .append_node         (append_node),
    .append_word         (append_word),
    .append_link         (append_link),
    .append_previous     (append_previous),
    .append_grant        (append_grant),
    .pending_read_request (pending_read_request),
    .pending_read_address (pending_read_address),
    .pending_read_grant  (pending_read_grant),
    .pending_data_valid  (pending_data_valid),
    .renew_slot          (renew_slot),
    .renew_write_slot    (renew_write_slot),
    .renew_read          (renew_read),
    .renew_read_address  (renew_read_address),
    .renew_data_valid    (renew_data_valid),
    .renew_write         (renew_write),
    .renew_write_address (renew_write_address),
    .renew_write_data    (renew_write_data),
    .link_men            (link_men),
    .link_wen            (link_wen),
    .link_ren            (link_ren),
    .link_address        (link_address),
    .link_din            (link_din),
    .link_mask           (link_mask),
    .link_dout           (link_dout),
    .skip_men            (skip_men),
    .skip_wen            (skip_wen),
    .skip_ren            (skip_ren),
    .skip_address        (skip_address),
    .skip_din            (skip_din),
    .skip_dout           (skip_dout),
    .link_word           (link_word),
    .skip_word           (skip_word)
  );

  // Skip renewal
  dqm_port_renew u_renew (
    .clk             (clk),
    .rst_n           (reset_n),
    .enable          (!bist_active && !drain),
    .front_valid     (front_valid),
    .front_node      (front_node),
    .tail_count      (tail_count),
    .tail_last       (tail_last),
    .refill          (refill),
    .refill_node     (front_node),
    .slot            (renew_slot),
    .write_slot      (renew_write_slot),
    .read            (renew_read),
    .read_address    (renew_read_address),
    .read_data_valid (renew_data_valid),
    .read_next       (link_word[47:40]),
    .read_deadline   (link_word[31:0]),
    .write           (renew_write),
    .write_address   (renew_write_address),
    .write_data      (renew_write_data),
    .idle            (renew_idle)
  );

  // Dequeue, expiry and payload
  logic        local_valid;
  logic [23:0] local_data;
  logic        local_taken;
  logic        payload_men;
  logic        payload_wen;
  logic        payload_ren;
  logic [7:0]  payload_address;
  logic [31:0] payload_din;
  logic [31:0] payload_dout;
  logic [31:0] payload_word;
  logic        egress_idle;

  dqm_port_egress u_egress (
    .clk             (clk),
    .rst_n           (reset_n),
    .running         (running),
    .drain           (drain),
    .deq_valid       (deq_valid),
    .deq_ready       (deq_ready),
    .eg_valid        (eg_valid),
    .eg_ready        (eg_ready),
    .eg_data         (eg_data),
    .head_valid      (head_valid),
    .head_node       (head_node),
    .head_flow       (head_flow),
    .head_expired    (head_expired),
    .insert_pending  (cache_insert_valid),
    .take_head       (take_head),
    .free_valid      (free_valid),
    .free_node       (free_node),
    .free_ack        (free_ack),
    .write_request   (payload_write_request),
    .write_address   (payload_write_address),
    .write_data      (payload_write_data),
    .write_grant     (payload_write_grant),
    .drop_request    (insert_drop_request),
    .drop_data       (insert_drop_data),
    .drop_grant      (insert_drop_grant),
    .local_valid     (local_valid),
    .local_data      (local_data),
    .local_taken     (local_taken),
    .credit_drop     (credit_drop),
    .payload_men     (payload_men),
    .payload_wen     (payload_wen),
    .payload_ren     (payload_ren),
    .payload_address (payload_address),
    .payload_din     (payload_din),
    .payload_dout    (payload_dout),
    .payload_word    (payload_word),
    .idle            (egress_idle)
  );

  // Drop hop
  logic drop_empty;

  dqm_port_drop u_drop (
    .clk         (clk),
    .rst_n       (reset_n),
    .running     (running),
    .in_valid    (drop_in_valid),
    .in_ready    (drop_in_ready),
    .in_data     (drop_in_data),
    .local_valid (local_valid),
    .local_data  (local_data),
    .local_taken (local_taken),
    .out_valid   (drop_out_valid),
    .out_ready   (drop_out_ready),
    .out_data    (drop_out_data),
    .empty       (drop_empty)
  );

  // BIST collar and SRAMs
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_address;
  logic [47:0] bist_data;
  logic [2:0]  bist_fail;

  dqm_port_bist u_bist (
    .clk          (clk),
    .rst_n        (reset_n),
    .command      (bist_cmd_out[14:0]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .link_word    (link_word),
    .skip_word    (skip_word),
    .payload_word (payload_word),
    .fail         (bist_fail)
  );

  dqm_sram_256x48 u_link_sram (
    .clk       (clk),
    .men       (link_men),
    .wen       (link_wen),
    .ren       (link_ren),
    .addr      (link_address),
    .din       (link_din),
    .mask      (link_mask),
    .dout      (link_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_address),
    .bist_din  (bist_data)
  );

  dqm_sram_256x48 u_skip_sram (
    .clk       (clk),
    .men       (skip_men),
    .wen       (skip_wen),
    .ren       (skip_ren),
    .addr      (skip_address),
    .din       (skip_din),
    .mask      ({48{1'b1}}),
    .dout      (skip_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_address),
    .bist_din  (bist_data)
  );

  dqm_sram_256x32 u_payload_sram (
    .clk       (clk),
    .men       (payload_men),
    .wen       (payload_wen),
    .ren       (payload_ren),
    .addr      (payload_address),
    .din       (payload_din),
    .mask      ({32{1'b1}}),
    .dout      (payload_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_address),
    .bist_din  (bist_data[31:0])
  );

  // BIST status hop: idle when the port holds nothing
  logic        port_idle;
  logic [15:0] status_own;

  assign port_idle = !head_valid && (tail_count == 9'd0) && buffer_empty && insert_idle && tail_idle && renew_idle && nodes_idle && egress_idle && drop_empty;

  always_comb begin
    status_own = 16'd0;
    status_own[4'd12 + {2'd0, port_id}] = port_idle;
    status_own[{2'd0, port_id} * 4'd3 +: 3] = bist_fail;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_stat_out <= 16'd0;
    end else begin
      bist_stat_out <= bist_stat_in | status_own;
    end
  end

`ifndef SYNTHESIS
  // The checks arm at the first reset, because a simulation of the
  // netlist around this block may start in any state.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Every node is in the cache, the tail, the pending list, the free pool
  // or on its way between them
  port_nodes_conserved: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    ($countones(cache_occupied) + tail_count + pending_count + free_count + 9'(insert_holds_nodes) + cache_insert_valid + free_valid) == 256);
`endif

endmodule
