// Probes inside the design, built into the project's own bench runs only

  // SRAM enables at each macro's pins
  assign sram_men = {
    dut.u_drops_ram.u_macro.A_MEN, dut.u_admit_ram.u_macro.A_MEN,
    dut.u_bucket_ram.u_macro.A_MEN, dut.u_cfg_ram.u_macro.A_MEN,
    dut.u_port3.u_payload_sram.u_macro.A_MEN, dut.u_port3.u_skip_sram.u_macro.A_MEN, dut.u_port3.u_link_sram.u_macro.A_MEN,
    dut.u_port2.u_payload_sram.u_macro.A_MEN, dut.u_port2.u_skip_sram.u_macro.A_MEN, dut.u_port2.u_link_sram.u_macro.A_MEN,
    dut.u_port1.u_payload_sram.u_macro.A_MEN, dut.u_port1.u_skip_sram.u_macro.A_MEN, dut.u_port1.u_link_sram.u_macro.A_MEN,
    dut.u_port0.u_payload_sram.u_macro.A_MEN, dut.u_port0.u_skip_sram.u_macro.A_MEN, dut.u_port0.u_link_sram.u_macro.A_MEN};

  assign sram_bist_en = {
    dut.u_drops_ram.u_macro.A_BIST_EN, dut.u_admit_ram.u_macro.A_BIST_EN,
    dut.u_bucket_ram.u_macro.A_BIST_EN, dut.u_cfg_ram.u_macro.A_BIST_EN,
    dut.u_port3.u_payload_sram.u_macro.A_BIST_EN, dut.u_port3.u_skip_sram.u_macro.A_BIST_EN, dut.u_port3.u_link_sram.u_macro.A_BIST_EN,
    dut.u_port2.u_payload_sram.u_macro.A_BIST_EN, dut.u_port2.u_skip_sram.u_macro.A_BIST_EN, dut.u_port2.u_link_sram.u_macro.A_BIST_EN,
    dut.u_port1.u_payload_sram.u_macro.A_BIST_EN, dut.u_port1.u_skip_sram.u_macro.A_BIST_EN, dut.u_port1.u_link_sram.u_macro.A_BIST_EN,
    dut.u_port0.u_payload_sram.u_macro.A_BIST_EN, dut.u_port0.u_skip_sram.u_macro.A_BIST_EN, dut.u_port0.u_link_sram.u_macro.A_BIST_EN};

  // Shift group gate enables
  // Bit g is the enable of group g: the top is group 0, port p is group p + 1
  function automatic logic [4:0] group_gates();
    return {dut.u_clock_reset.g_group[4].u_gate.enable, dut.u_clock_reset.g_group[3].u_gate.enable,
            dut.u_clock_reset.g_group[2].u_gate.enable, dut.u_clock_reset.g_group[1].u_gate.enable,
            dut.u_clock_reset.g_group[0].u_gate.enable};
  endfunction

  // Each partition's walker
  assign walk_compare = {dut.u_port3.u_tail.walk_compare, dut.u_port2.u_tail.walk_compare,
                         dut.u_port1.u_tail.walk_compare, dut.u_port0.u_tail.walk_compare};
  assign walk_continue = {dut.u_port3.u_tail.walk_continue, dut.u_port2.u_tail.walk_continue,
                          dut.u_port1.u_tail.walk_continue, dut.u_port0.u_tail.walk_continue};
  assign walk_reset_n = {dut.u_port3.reset_n, dut.u_port2.reset_n, dut.u_port1.reset_n, dut.u_port0.reset_n};

  function automatic logic [PORTS-1:0] partition_resets();
    return {dut.u_port3.reset_n, dut.u_port2.reset_n, dut.u_port1.reset_n, dut.u_port0.reset_n};
  endfunction

  task automatic check_held(string order, bit dispatcher_out, bit partitions_out);
    logic [PORTS-1:0] partitions;
    partitions = partition_resets();
    if (dut.u_dispatcher.rst_n !== dispatcher_out || partitions !== {PORTS{partitions_out}})
      fail($sformatf("%s: dispatcher reset %b and partition resets %b at cycle %0d, expected %b and %b",
                     order, dut.u_dispatcher.rst_n, partitions, cyc, dispatcher_out, {PORTS{partitions_out}}));
  endtask

  int partition_lags[5] = '{1, 2, -1, -2, -15};

  task automatic skewed_release(int partition_lag);
    string order;
    int lag;
    order = partition_lag > 0 ? $sformatf("partitions %0d after the dispatcher", partition_lag)
                              : $sformatf("dispatcher %0d after the partitions", -partition_lag);
    lag = partition_lag > 0 ? partition_lag : -partition_lag;

    core_reset_begin();
    force dut.u_dispatcher.rst_n = 1'b0;
    force dut.u_port0.reset_n = 1'b0;
    force dut.u_port1.reset_n = 1'b0;
    force dut.u_port2.reset_n = 1'b0;
    force dut.u_port3.reset_n = 1'b0;
    #200.0;
    core_reset_end();
    wait_cycles(8);
    @(negedge clk);
    check_held(order, 0, 0);

    // earlier side
    if (partition_lag > 0) begin
      release dut.u_dispatcher.rst_n;
    end else begin
      release dut.u_port0.reset_n;
      release dut.u_port1.reset_n;
      release dut.u_port2.reset_n;
      release dut.u_port3.reset_n;
    end
    repeat (lag) begin
      @(negedge clk);
      check_held(order, partition_lag > 0, partition_lag < 0);
    end

    // later side
    if (partition_lag > 0) begin
      release dut.u_port0.reset_n;
      release dut.u_port1.reset_n;
      release dut.u_port2.reset_n;
      release dut.u_port3.reset_n;
    end else begin
      release dut.u_dispatcher.rst_n;
    end
    @(negedge clk);
    check_held(order, 1, 1);

    reset_recover(1);
    check_port_credits(order);
  endtask


  // Port 0's backlog and the end of each of its placements: a cache or
  // front insert at its decide grant, a walk at its commit grant
  assign pending_probe = dut.u_port0.pending_count;
  assign place_probe = (dut.u_port0.u_insert.place_state == 2'd2 && dut.u_port0.u_insert.decide_grant &&
                        dut.u_port0.u_insert.decide_kind != 2'd2) ||
                       (dut.u_port0.u_insert.place_state == 2'd3 && dut.u_port0.u_insert.commit_grant);
  assign decide_probe = dut.u_port0.u_insert.place_state == 2'd2 && dut.u_port0.u_insert.decide_grant;
  assign decide_kind_probe = dut.u_port0.u_insert.decide_kind;

  // Renewal pass of each partition
  // A pass is timed from the first cycle out of IDLE to the first back in
  // IDLE. It is complete when it returns through FLUSH with no abort in its
  // cycles; one that meets an abort (the lead leaving as the front, or the
  // unit disabled) is counted apart. The values are read at the falling
  // edge, so each is the one that the next rising edge takes.
  localparam int RENEW_FULL_TAIL = 256 - HEAD_DEPTH;

  logic [2:0] renew_state [PORTS];
  logic [8:0] renew_tail [PORTS];
  logic [PORTS-1:0] renew_cut;
  logic [PORTS-1:0] renew_arrived;
  logic [PORTS-1:0] renew_reset_n;
  logic [PORTS-1:0] renew_due;
  logic [PORTS-1:0] renew_issued;
  logic [2:0] renew_cause [PORTS];

`define RENEW_PROBE(p) \
  assign renew_state[p] = dut.u_port``p``.u_renew.state; \
  assign renew_tail[p] = dut.u_port``p``.u_renew.tail_count; \
  assign renew_cut[p] = !dut.u_port``p``.u_renew.enable || \
    (dut.u_port``p``.u_renew.refill && dut.u_port``p``.u_renew.lead == dut.u_port``p``.u_renew.refill_node); \
  assign renew_arrived[p] = dut.u_port``p``.u_renew.state == 3'd2 && dut.u_port``p``.u_renew.read_data_valid; \
  assign renew_reset_n[p] = dut.u_port``p``.u_renew.rst_n; \
  assign renew_due[p] = dut.u_port``p``.u_renew.state == 3'd1 || dut.u_port``p``.u_renew.held_write || \
    (renew_arrived[p] && (!dut.u_port``p``.u_renew.lead_last || dut.u_port``p``.u_renew.ring_count == 5'd16)) || \
    (dut.u_port``p``.u_renew.state == 3'd3 && dut.u_port``p``.u_renew.ring_count != 5'd0); \
  assign renew_issued[p] = dut.u_port``p``.u_renew.read || dut.u_port``p``.u_renew.write; \
  assign renew_cause[p] = !dut.u_port``p``.u_renew.enable ? 3'd0 : dut.u_port``p``.u_renew.refill ? 3'd1 : \
    dut.u_port``p``.u_tail.walk_read ? 3'd2 : \
    (dut.u_port``p``.u_tail.port_link_men || dut.u_port``p``.u_tail.port_skip_men) ? 3'd3 : \
    dut.u_port``p``.u_tail.boundary_busy ? 3'd4 : 3'd5;
  `RENEW_PROBE(0)
  `RENEW_PROBE(1)
  `RENEW_PROBE(2)
  `RENEW_PROBE(3)
`undef RENEW_PROBE

  bit renew_open[PORTS];
  bit renew_aborted[PORTS];
  int renew_cycles[PORTS];
  int renew_start_tail[PORTS];
  int renew_idle_tail[PORTS];
  int renew_visited[PORTS];
  int renew_passes[PORTS];
  int renew_aborts[PORTS];
  int renew_longest[PORTS];
  int renew_longest_tail[PORTS];
  int renew_longest_visited[PORTS];
  int renew_full_passes = 0;
  int renew_full_longest = 0;
  int renew_full_longest_tail = 0;
  int renew_full_longest_port = 0;
  int renew_scaled_passes = 0;
  int renew_scaled_longest = 0;

  // Stalls of each pass
  // A pass stalls in a cycle where it has a read or a skip write due and
  // issues neither. The stalled cycles are counted by the first cause found
  // in the order below. A hold is a run of cycles in one state with nothing
  // issued, so a state that waits for an event shows as a hold too. A pass
  // with a hold of RENEW_HOLD_FLAG cycles or more is reported when it ends.
  localparam int RENEW_HOLD_FLAG = 100;
  localparam int RENEW_CAUSES = 6;
  string renew_cause_names[RENEW_CAUSES] = '{"disabled", "refill", "walker", "port access", "boundary busy", "other"};
  string renew_state_names[5] = '{"IDLE", "READ", "WAIT", "FLUSH", "ABORT"};

  int renew_stalled[PORTS];
  int renew_stall_causes[PORTS][RENEW_CAUSES];
  int renew_hold[PORTS];
  int renew_hold_state[PORTS];
  int renew_pass_hold[PORTS];
  int renew_pass_hold_state[PORTS];
  int renew_longest_stalled[PORTS];
  int renew_held_passes = 0;
  int renew_longest_hold = 0;
  int renew_longest_hold_port = 0;

  function automatic void renew_stall_clear(int p);
    renew_stalled[p] = 0;
    for (int c = 0; c < RENEW_CAUSES; c++) renew_stall_causes[p][c] = 0;
    renew_hold[p] = 0;
    renew_hold_state[p] = 0;
    renew_pass_hold[p] = 0;
    renew_pass_hold_state[p] = 0;
  endfunction

  function automatic void renew_stall_count(int p);
    if (renew_due[p] && !renew_issued[p]) begin
      renew_stalled[p]++;
      renew_stall_causes[p][renew_cause[p]]++;
    end

    if (renew_issued[p] || renew_state[p] != renew_hold_state[p]) renew_hold[p] = 0;
    renew_hold_state[p] = renew_state[p];
    if (!renew_issued[p]) begin
      renew_hold[p]++;
      if (renew_hold[p] > renew_pass_hold[p]) begin
        renew_pass_hold[p] = renew_hold[p];
        renew_pass_hold_state[p] = renew_state[p];
      end
    end
  endfunction

  function automatic void renew_stall_report(int p);
    string causes;
    if (renew_pass_hold[p] > renew_longest_hold) begin
      renew_longest_hold = renew_pass_hold[p];
      renew_longest_hold_port = p;
    end
    if (renew_pass_hold[p] < RENEW_HOLD_FLAG) return;

    renew_held_passes++;
    causes = "";
    for (int c = 0; c < RENEW_CAUSES; c++)
      if (renew_stall_causes[p][c] > 0)
        causes = {causes, $sformatf(", %0d %s", renew_stall_causes[p][c], renew_cause_names[c])};
    $display("renew: port %0d pass held %0d cycles in %s with nothing issued, %0d stalled cycles%s, ended at cycle %0d",
             p, renew_pass_hold[p], renew_state_names[renew_pass_hold_state[p]], renew_stalled[p], causes, cyc);
  endfunction

  function automatic void renew_complete(int p);
    int scaled;
    renew_passes[p]++;
    if (renew_cycles[p] > renew_longest[p]) begin
      renew_longest[p] = renew_cycles[p];
      renew_longest_tail[p] = renew_start_tail[p];
      renew_longest_visited[p] = renew_visited[p];
      renew_longest_stalled[p] = renew_stalled[p];
    end

    // near-full tails, at least 90% of the full tail
    if (10 * renew_start_tail[p] >= 9 * RENEW_FULL_TAIL) begin
      renew_full_passes++;
      if (renew_cycles[p] > renew_full_longest) begin
        renew_full_longest = renew_cycles[p];
        renew_full_longest_tail = renew_start_tail[p];
        renew_full_longest_port = p;
      end
    end

    // at least half the full tail, scaled up to the full tail
    if (2 * renew_start_tail[p] >= RENEW_FULL_TAIL) begin
      renew_scaled_passes++;
      scaled = (renew_cycles[p] * RENEW_FULL_TAIL + renew_start_tail[p] - 1) / renew_start_tail[p];
      if (scaled > renew_scaled_longest) renew_scaled_longest = scaled;
    end
  endfunction

  always @(negedge clk)
    for (int p = 0; p < PORTS; p++)
      if (renew_reset_n[p] !== 1'b1) begin
        renew_open[p] = 0;
      end else if (renew_state[p] == 3'd0) begin
        if (renew_open[p] && renew_aborted[p]) begin
          renew_aborts[p]++;
          $display("renew: port %0d pass aborted after %0d cycles from a tail of %0d nodes at cycle %0d",
                   p, renew_cycles[p], renew_start_tail[p], cyc);
        end else if (renew_open[p]) begin
          renew_complete(p);
          $display("renew: port %0d pass of %0d cycles from a tail of %0d nodes, %0d visited, ended at cycle %0d",
                   p, renew_cycles[p], renew_start_tail[p], renew_visited[p], cyc);
        end
        if (renew_open[p]) renew_stall_report(p);
        renew_open[p] = 0;
        renew_idle_tail[p] = renew_tail[p];
      end else begin
        if (!renew_open[p]) begin
          renew_open[p] = 1;
          renew_aborted[p] = 0;
          renew_cycles[p] = 0;
          renew_visited[p] = 0;
          renew_start_tail[p] = renew_idle_tail[p];
          renew_stall_clear(p);
        end
        renew_cycles[p]++;
        renew_stall_count(p);
        if (renew_arrived[p]) renew_visited[p]++;
        if (renew_state[p] == 3'd4 || renew_cut[p]) renew_aborted[p] = 1;
      end

  // Pass figures
  // The bench has no hook ahead of its verdict, so these are printed after
  // it, and a run that fails stops before them. The verdict therefore works
  // from the lines above, printed as each pass ends, and the scripts pass
  // over these renew_ lines when they look for the last line.
  final begin
    $display("FIGURE renew_full_tail_nodes %0d", RENEW_FULL_TAIL);
    for (int p = 0; p < PORTS; p++) begin
      $display("FIGURE renew_passes_port%0d %0d", p, renew_passes[p]);
      $display("FIGURE renew_aborts_port%0d %0d", p, renew_aborts[p]);
      $display("FIGURE renew_longest_cycles_port%0d %0d", p, renew_longest[p]);
      $display("FIGURE renew_longest_tail_port%0d %0d", p, renew_longest_tail[p]);
      $display("FIGURE renew_longest_visited_port%0d %0d", p, renew_longest_visited[p]);
      $display("FIGURE renew_longest_stalled_port%0d %0d", p, renew_longest_stalled[p]);
    end
    $display("FIGURE renew_full_passes %0d", renew_full_passes);
    if (renew_full_passes > 0) begin
      $display("FIGURE renew_longest_full_pass_cycles %0d", renew_full_longest);
      $display("FIGURE renew_longest_full_pass_tail %0d", renew_full_longest_tail);
      $display("FIGURE renew_longest_full_pass_port %0d", renew_full_longest_port);
    end
    $display("FIGURE renew_scaled_passes %0d", renew_scaled_passes);
    if (renew_scaled_passes > 0)
      $display("FIGURE renew_longest_scaled_cycles %0d", renew_scaled_longest);
    $display("FIGURE renew_held_passes %0d", renew_held_passes);
    $display("FIGURE renew_longest_hold_cycles %0d", renew_longest_hold);
    $display("FIGURE renew_longest_hold_port %0d", renew_longest_hold_port);
  end

  // The boundary arbiter's turns (plan, Cache and tail boundary): when an
  // insert is granted ahead of a refill that is wanted, the cache should
  // still hold at least HEAD_DEPTH - 1 entries. Each grant with fewer is
  // printed, and the verdict takes the largest shortfall as a figure with a
  // bound of 0, so that a run that shows one still ends as it would.
`define TURN_PROBE(p) \
  always @(negedge clk) \
    if (dut.u_port``p``.u_tail.rst_n === 1'b1 && dut.u_port``p``.u_tail.decide_grant && dut.u_port``p``.u_tail.refill_wanted && \
        $countones(dut.u_port``p``.cache_occupied) < HEAD_DEPTH - 1) \
      $display("arbiter: port %0d granted an insert ahead of a refill with the cache %0d entries short of HEAD_DEPTH - 1 (%0d entries) at cycle %0d", \
               p, HEAD_DEPTH - 1 - $countones(dut.u_port``p``.cache_occupied), $countones(dut.u_port``p``.cache_occupied), cyc);
  `TURN_PROBE(0)
  `TURN_PROBE(1)
  `TURN_PROBE(2)
  `TURN_PROBE(3)
`undef TURN_PROBE
