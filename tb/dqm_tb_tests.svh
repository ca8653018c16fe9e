// Runs of the dqm_top testbench, included into dqm_tb

  // Common pieces

  // Entries of the head cache and nodes a renewed skip passes over
`ifdef DQM_HEAD_DEPTH
  localparam int HEAD_DEPTH = `DQM_HEAD_DEPTH;
`else
  localparam int HEAD_DEPTH = 45;
`endif
  localparam int SKIP_SPAN = 16;

  int port_flow[PORTS];

  task automatic setup_port_flows(int first);
    for (int p = 0; p < PORTS; p++) begin
      port_flow[p] = first + p;
      configure_flow(port_flow[p], 1, p, 8191, 65535);
    end
  endtask

  task automatic finish_traffic(longint limit = 60000);
    drain(limit);
    apb_expect(REG_STATUS, 32'h00F, 32'h10F);
    check_all_counters();
  endtask

  // Drop queued descriptors, but keep the one on in_data until it is taken
  function automatic void trim_ingress();
    while (in_q.size() > (in_valid ? 1 : 0)) void'(in_q.pop_back());
  endfunction

  // Sorted deadlines of a port's live descriptors, as the model holds them
  function automatic void port_keys(int port, ref int unsigned keys[$]);
    keys.delete();
    foreach (model.live_q[port][i]) keys.push_back(model.table_[model.live_q[port][i]].deadline);
    keys.sort() with (item - tod_time);
  endfunction

  task automatic wait_listed(int count, longint limit = 200000);
    longint start;
    start = cyc;
    for (int p = 0; p < PORTS; p++)
      while (model.port_live(p) < count) begin
        @(posedge clk);
        if (cyc - start > limit) begin
          fail($sformatf("port %0d holds %0d descriptors, expected %0d", p, model.port_live(p), count));
          return;
        end
      end
  endtask

  // Until the placement rule says that every queued descriptor is listed
  task automatic wait_placed();
    for (int p = 0; p < PORTS; p++)
      while (cyc <= model.port_placed_by(p)) @(posedge clk);
  endtask

  // Paced or back-to-back pairs: each accepted request is answered by one
  // enqueue whose deadline is later than every queued one.
  longint pair_sent[PORTS];
  int unsigned pair_key[PORTS];
  bit pair_run = 0;
  int pair_fast = -1;

  task automatic pair_feeder();
    while (pair_run) begin
      @(posedge clk);
      for (int p = 0; p < PORTS; p++)
        if (p != pair_fast && deq_accepts[p] > pair_sent[p]) begin
          int handle;
          pair_sent[p]++;
          pair_key[p] += 1000;
          handle = send(port_flow[p], pair_key[p], 64);
          if (pace_enq_handle[p].size() < pace_deq_due[p].size()) begin
            pace_enq_due[p].push_back(pace_deq_due[p][pace_enq_handle[p].size()]);
            pace_enq_handle[p].push_back(handle);
          end
        end
    end
  endtask

  // Rate of a port offered one pair a frame
  // A pair is done when its request and the enqueue offered for it are both
  // taken. After the first pair of the window, pair k must be done within
  // k + 1 frames of the first, so a port may run up to a frame late but
  // never fall further behind. The latency of each pair through ingress
  // varies with what is queued ahead of it, which the frame of slack
  // absorbs. A port that falls behind by a few cycles a pair stays within
  // it over a short window, so the cycles per pair are also taken as the
  // slope of the pairs' done cycles, fitted over the window, and the slope
  // must not round above PAIR_CYCLES. A fit is not moved by the latency of
  // the first or last pair, as a span from one to the other would be.
  localparam int PAIR_CYCLES = 105;

  task automatic pace_start(bit [PORTS-1:0] ports);
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        pace_deq_due[p].delete();
        pace_deq_cycle[p].delete();
        pace_enq_due[p].delete();
        pace_enq_handle[p].delete();
      end
    pace_watch = ports;
  endtask

  function automatic longint enqueue_taken(int port, int k);
    int handle;
    if (k >= pace_enq_handle[port].size()) return -1;
    handle = pace_enq_handle[port][k];
    if (model.table_[handle].fate == FATE_NONE || model.table_[handle].ingress_cycle < pace_enq_due[port][k]) return -1;
    return model.table_[handle].ingress_cycle;
  endfunction

  // Stop recording and let the enqueues of the watched pairs in
  task automatic pace_stop();
    longint start;
    bit waiting;
    pace_watch = '0;
    start = cyc;
    do begin
      wait_cycles(1);
      waiting = 0;
      for (int p = 0; p < PORTS; p++)
        foreach (pace_enq_handle[p][k])
          if (enqueue_taken(p, k) < 0) waiting = 1;
    end while (waiting && cyc - start < 20 * PAIR_CYCLES);
  endtask

  function automatic int pace_check(string phase, int port);
    int frames;
    int kept;
    int late;
    real sum_k;
    real sum_c;
    real sum_kk;
    real sum_kc;
    real slope;
    longint first_done;
    frames = pace_deq_due[port].size() > pace_enq_due[port].size() ? pace_deq_due[port].size() : pace_enq_due[port].size();
    kept = 0;
    late = 0;
    sum_k = 0.0;
    sum_c = 0.0;
    sum_kk = 0.0;
    sum_kc = 0.0;
    first_done = -1;
    for (int k = 0; k < frames; k++) begin
      longint done;
      done = enqueue_taken(port, k);
      if (k >= pace_deq_cycle[port].size()) done = -1;
      else if (done >= 0 && pace_deq_cycle[port][k] > done) done = pace_deq_cycle[port][k];
      if (k == 0) first_done = done;
      if (done >= 0 && first_done >= 0 && done < first_done + PAIR_CYCLES * (k + 1)) begin
        kept++;
      end else begin
        if (late == 0)
          fail($sformatf("%s: port %0d, pair %0d of %0d: request due at cycle %0d taken at %0d, enqueue offered at %0d taken at %0d, first pair done at %0d",
                         phase, port, k, frames,
                         k < pace_deq_due[port].size() ? pace_deq_due[port][k] : -1,
                         k < pace_deq_cycle[port].size() ? pace_deq_cycle[port][k] : -1,
                         k < pace_enq_due[port].size() ? pace_enq_due[port][k] : -1,
                         enqueue_taken(port, k), first_done));
        late++;
      end
      if (done < 0) begin
        sum_k = -1.0e30;
      end else begin
        sum_k += k;
        sum_c += done;
        sum_kk += real'(k) * k;
        sum_kc += real'(k) * done;
      end
    end
    if (frames < 10) begin
      fail($sformatf("%s: port %0d: only %0d pairs watched", phase, port, frames));
      return 999999;
    end
    if (sum_k < 0.0) begin
      fail($sformatf("%s: port %0d: a pair of the window never completed", phase, port));
      return 999999;
    end
    slope = (frames * sum_kc - sum_k * sum_c) / (frames * sum_kk - sum_k * sum_k);
    pace_check = $rtoi(slope + 0.5);
    $display("%s: port %0d kept %0d of %0d pairs to the pace of the first, %0d late, %0.2f cycles per pair",
             phase, port, kept, frames, late, slope);
    if (pace_check > PAIR_CYCLES)
      fail($sformatf("%s: port %0d at %0.2f cycles per pair, limit %0d", phase, port, slope, PAIR_CYCLES));
  endfunction

  // Mean cycles per completed pair over a window, largest over the ports
  task automatic measure_pairs(longint window, output int worst, output longint fewest, input bit [PORTS-1:0] ports = '1);
    longint deq_start[PORTS];
    longint in_start[PORTS];
    longint full_start[PORTS];
    longint start;
    worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      deq_start[p] = deq_accepts[p];
      in_start[p] = ingress_port_count[p];
      full_start[p] = model.port_full_drops[p];
    end
    start = cyc;
    fewest = window;
    wait_cycles(window);
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        longint deqs;
        longint enqs;
        longint pairs;
        int mean;
        deqs = deq_accepts[p] - deq_start[p];
        enqs = ingress_port_count[p] - in_start[p] - (model.port_full_drops[p] - full_start[p]);
        pairs = deqs < enqs ? deqs : enqs;
        if (pairs < fewest) fewest = pairs;
        mean = pairs > 0 ? int'((cyc - start + pairs - 1) / pairs) : 999999;
        $display("port %0d: %0d dequeues, %0d enqueues in %0d cycles, %0d cycles per pair, %0d queued", p, deqs, enqs, cyc - start, mean, model.port_live(p));
        if (mean > worst) worst = mean;
      end
  endtask

  // Walk length of every insert
  // This is a white-box monitor on each partition's walker, because no pin
  // shows where a walk ends. A step is one read of a node's link and skip
  // words, the tail's front included, and a step takes two cycles.
  localparam int WALK_LINK_STEPS = 24;
  localparam int WALK_BOUND = 2 * ((LIST_MAX - HEAD_DEPTH) / SKIP_SPAN + WALK_LINK_STEPS);

  logic [PORTS-1:0] walk_compare;
  logic [PORTS-1:0] walk_continue;
  logic [PORTS-1:0] walk_reset_n;
  int walk_steps[PORTS];
  int walk_count[PORTS];
  int walk_longest[PORTS];
  int walk_over[PORTS];
  longint walk_longest_cycle[PORTS];

`ifndef DQM_BENCH_PROBES
  assign walk_compare = '0;
  assign walk_continue = '0;
  assign walk_reset_n = '0;
`endif

  always @(negedge clk)
    for (int p = 0; p < PORTS; p++)
      if (walk_reset_n[p] !== 1'b1) begin
        walk_steps[p] = 0;
      end else if (walk_compare[p] === 1'b1) begin
        walk_steps[p]++;
        if (walk_continue[p] !== 1'b1) begin
          walk_count[p]++;
          if (2 * walk_steps[p] > WALK_BOUND) walk_over[p]++;
          if (2 * walk_steps[p] > walk_longest[p]) begin
            walk_longest[p] = 2 * walk_steps[p];
            walk_longest_cycle[p] = cyc;
          end
          walk_steps[p] = 0;
        end
      end

  function automatic void clear_walks();
    walk_count = '{default: 0};
    walk_longest = '{default: 0};
    walk_over = '{default: 0};
  endfunction

  function automatic void report_walks(string phase);
    for (int p = 0; p < PORTS; p++)
      $display("%s: port %0d walked %0d inserts, longest %0d cycles at cycle %0d, %0d over %0d",
               phase, p, walk_count[p], walk_longest[p], walk_longest_cycle[p], walk_over[p], WALK_BOUND);
  endfunction

  function automatic void check_walks(string phase);
    if (!PROBES) begin
      $display("%s: walks not checked, the bench was built without its probes", phase);
      return;
    end
    $display("FIGURE walk_bound_cycles %0d", WALK_BOUND);
    for (int p = 0; p < PORTS; p++) begin
      $display("FIGURE longest_walk_cycles_port%0d %0d", p, walk_longest[p]);
      if (walk_count[p] == 0)
        fail($sformatf("%s: port %0d walked no insert", phase, p));
      else if (walk_longest[p] > WALK_BOUND)
        fail($sformatf("%s: port %0d walked %0d cycles at cycle %0d, %0d of %0d walks over the bound of %0d",
                       phase, p, walk_longest[p], walk_longest_cycle[p], walk_over[p], walk_count[p], WALK_BOUND));
    end
  endfunction

  // Random traffic generator for background load
  bit traffic_run = 0;
  int traffic_flows[$];
  int traffic_gap = 8;

  task automatic traffic_source();
    while (traffic_run) begin
      @(posedge clk);
      if (in_q.size() < 2 && chance(100 / traffic_gap)) begin
        int flow;
        flow = traffic_flows[$urandom % traffic_flows.size()];
        void'(send(flow, tod_time + 32'(20000 + $urandom % 80000), 64 + int'($urandom % 1400)));
      end
    end
  endtask

  // 1. Full load at minimum frames, for power

  task automatic test_workload();
    int worst;
    longint fewest;
    watchdog_ns = 600000.0;
    bench_start();
    setup_port_flows(16);
    fill_ports(port_flow, 256, tod_time + 32'd600_000_000, 1000);
    wait_listed(256);
    for (int p = 0; p < PORTS; p++) begin
      pair_key[p] = tod_time + 32'd600_000_000;
      pair_sent[p] = deq_accepts[p];
      deq_mode[p] = DEQ_PACED;
      deq_period[p] = 105;
      deq_next[p] = cyc + 26 * p;
    end
    deq_min_live = '{default: LIST_MAX - 1};
    pair_run = 1;
    fork
      pair_feeder();
    join_none
    wait_cycles(1000);
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    measure_pairs(6300, worst, fewest);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    if (fewest < 59) fail($sformatf("workload: a port completed %0d pairs in 6300 cycles, 60 offered", fewest));
    pair_run = 0;
    deq_min_live = '{default: 0};
    finish_traffic();
  endtask

  // 2. Throughput with full lists and every insert walking to the tail's end

  // The figure is the largest cycles per pair of every port offered its
  // rate in any of the three cases below: one port asking back to back,
  // port 0 full and flooded, and a burst to port 0. Sign-off takes it from
  // this run, so all three are measured here. The full and burst runs
  // repeat their own case with the checks around it.
  localparam int FLOOD_FLOWS = 20;

  task automatic test_throughput();
    int worst;
    int walk_paced;
    int full_paced;
    int burst_paced;
    int per_enqueue;
    int flood[3];
    watchdog_ns = 1500000.0;
    bench_start();
    setup_port_flows(16);
    for (int i = 0; i < 3; i++) begin
      flood[i] = FLOOD_FLOWS + i;
      configure_flow(flood[i], 1, 0, 8191, 65535);
    end

    fill_ports(port_flow, 256, tod_time + 32'd600_000_000, 1000);
    wait_listed(256);
    wait_cycles(500);
    clear_walks();
    back_to_back_pairs(walk_paced);
    report_walks("throughput pairs");
    measure_walk();
    insert_mid_tail(4000);
    finish_traffic();

    full_pairs(flood, full_paced);
    pair_run = 0;
    wait_cycles(10);
    trim_ingress();
    finish_traffic(40000);

    burst_pairs(flood, burst_paced, per_enqueue);
    finish_traffic(60000);

    worst = walk_paced;
    if (full_paced > worst) worst = full_paced;
    if (burst_paced > worst) worst = burst_paced;
    $display("FIGURE throughput_cycles_per_pair %0d", walk_paced);
    $display("FIGURE full_phase_cycles_per_pair %0d", full_paced);
    $display("FIGURE burst_phase_cycles_per_pair %0d", burst_paced);
    $display("FIGURE cycles_per_pair %0d", worst);

    // The renewal pass, timed from the walks' lengths. It runs here because
    // sign-off takes at most twelve runs.
    setup_port_flows(240);
    renewal_walks();
    report_walks("throughput");
    check_walks("throughput");
  endtask

  // Each port in turn asks back to back while the other three keep to one
  // pair a frame. A MAC asks only while its list is full, and every key is
  // later than all its list holds, so each insert walks to the tail's end.
  //
  // A partition takes a descriptor as soon as a node is free and places it
  // later, so the credits no longer hold the fast port to the pace of its
  // walks. Left alone, its MAC and ingress would run far ahead of the
  // placements, empty the tail into the pending list and end in backlog
  // drops. The bench therefore paces the fast port's keys by what it sees
  // placed. After every MARK_EVERY keys it sends a marker, a key earlier
  // than the whole list with a deadline MARK_LEAD ns ahead. A marker is
  // placed after the keys before it and then leaves at the next request or
  // by expiry, so its exit shows those keys placed. The port offers a key
  // only while fewer than FAST_PENDING of its keys are sent and not shown
  // placed. The placement bound cannot serve here, since it allows 110
  // cycles a placement and would hold the port above the 105-cycle limit.
  //
  // The fast port's rate counts only keys that walk and requests that
  // return one of the full list's keys, so each marker's placement is
  // charged to the keys around it.
  localparam int WALK_WARM = 1000;
  localparam int WALK_WINDOW = 40 * PAIR_CYCLES;
  localparam int MARK_EVERY = 4;
  localparam int MARK_LEAD = 2000;
  localparam int FAST_PENDING = 10;

  int fast_marks[$];
  int fast_marks_out;
  int fast_pending_most;
  bit fast_marking;
  bit fast_run;

  // Keys owed to the fast port, one for each request it had accepted and
  // each marker that expired, sent as far as the pending limit allows. The
  // keys still owed when the last marker is out go to the paced feeder.
  task automatic fast_feeder(int port);
    int marks_open[$];
    int marks_before[$];
    int since_mark;
    int sent;
    int placed;
    longint owed;
    longint deq_base;
    sent = 0;
    placed = 0;
    since_mark = 0;
    owed = 0;
    deq_base = pair_sent[port];
    fast_marks.delete();
    fast_marks_out = 0;
    fast_pending_most = 0;
    while (fast_run || marks_open.size() > 0) begin
      @(posedge clk);
      owed += deq_accepts[port] - deq_base;
      deq_base = deq_accepts[port];

      for (int i = marks_open.size() - 1; i >= 0; i--)
        if (model.table_[marks_open[i]].fate == FATE_DROP || model.table_[marks_open[i]].fate == FATE_EGRESS) begin
          if (model.table_[marks_open[i]].fate == FATE_DROP) owed++;
          if (marks_before[i] > placed) placed = marks_before[i];
          marks_open.delete(i);
          marks_before.delete(i);
          fast_marks_out++;
        end

      if (owed > 0 && sent - placed < FAST_PENDING) begin
        if (fast_marking && since_mark == MARK_EVERY) begin
          marks_open.push_back(send(port_flow[port], MARK_LEAD, 64, 1));
          marks_before.push_back(sent);
          fast_marks.push_back(marks_open[$]);
          since_mark = 0;
        end else begin
          pair_key[port] += 1000;
          void'(send(port_flow[port], pair_key[port], 64));
          sent++;
          since_mark++;
        end
        owed--;
      end
      if (sent - placed > fast_pending_most) fast_pending_most = sent - placed;
    end
    pair_sent[port] = deq_accepts[port] - owed;
    pair_fast = -1;
  endtask

  // Requests and walking keys of the fast port in a window, markers left out
  task automatic measure_fast(int port, longint window, output int mean);
    longint deq_start;
    longint in_start;
    longint full_start;
    longint start;
    longint deqs;
    longint enqs;
    longint pairs;
    int marks_in;
    int marks_out;
    deq_start = deq_accepts[port];
    in_start = ingress_port_count[port];
    full_start = model.port_full_drops[port];
    start = cyc;
    wait_cycles(window);
    marks_in = 0;
    marks_out = 0;
    foreach (fast_marks[i]) begin
      int handle;
      handle = fast_marks[i];
      if (model.table_[handle].fate == FATE_NONE) continue;
      if (model.table_[handle].ingress_cycle >= start && model.table_[handle].ingress_cycle < cyc) marks_in++;
      if (model.table_[handle].fate == FATE_EGRESS && model.table_[handle].out_cycle >= start &&
          model.table_[handle].out_cycle < cyc) marks_out++;
    end
    deqs = deq_accepts[port] - deq_start - marks_out;
    enqs = ingress_port_count[port] - in_start - marks_in - (model.port_full_drops[port] - full_start);
    pairs = deqs < enqs ? deqs : enqs;
    mean = pairs > 0 ? int'((cyc - start + pairs - 1) / pairs) : 999999;
    $display("port %0d: %0d dequeues, %0d enqueues in %0d cycles, %0d cycles per pair, %0d queued, %0d markers in and %0d returned left out, at most %0d keys not shown placed",
             port, deqs, enqs, cyc - start, mean, model.port_live(port), marks_in, marks_out, fast_pending_most);
  endtask

  task automatic back_to_back_pairs(output int worst);
    int mean;
    worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      pair_key[p] = tod_time + 32'd600_000_000;
      pair_sent[p] = deq_accepts[p];
    end
    deq_min_live = '{default: LIST_MAX - 1};
    pair_run = 1;
    fork
      pair_feeder();
    join_none
    for (int fast = 0; fast < PORTS; fast++) begin
      pair_fast = fast;
      fast_run = 1;
      fast_marking = 1;
      fork
        fast_feeder(fast);
      join_none
      for (int p = 0; p < PORTS; p++) begin
        deq_mode[p] = p == fast ? DEQ_ALWAYS : DEQ_GRID;
        deq_period[p] = PAIR_CYCLES;
        deq_next[p] = cyc + 26 * p;
      end
      wait_cycles(WALK_WARM);
      pace_start(~(4'b1 << fast));
      measure_fast(fast, WALK_WINDOW, mean);
      pace_stop();
      $display("throughput: port %0d back to back, %0d cycles per pair, %0d markers out", fast, mean, fast_marks_out);
      if (mean > PAIR_CYCLES) fail($sformatf("throughput: port %0d at %0d cycles per pair back to back, limit %0d", fast, mean, PAIR_CYCLES));
      if (mean > worst) worst = mean;
      for (int p = 0; p < PORTS; p++)
        if (p != fast) begin
          mean = pace_check($sformatf("throughput, port %0d back to back", fast), p);
          if (mean > worst) worst = mean;
        end

      // The port asks once a frame again and goes back to the paced
      // feeder once its last marker is out
      deq_mode[fast] = DEQ_GRID;
      deq_next[fast] = cyc + PAIR_CYCLES;
      fast_marking = 0;
      fast_run = 0;
      while (pair_fast >= 0) @(posedge clk);
    end
    if (model.full_drops != 0) fail($sformatf("throughput: %0d full-list drops", model.full_drops));
    pair_run = 0;
    set_deq(DEQ_OFF);
    deq_min_live = '{default: 0};
  endtask

  // Keys at random ranks of lists that are nearly full, so that walks stop
  // in the middle of the tail, where a skip is taken or not by its
  // deadline. Each port dequeues at the pace of the inserts.
  task automatic insert_mid_tail(longint cycles);
    int unsigned keys[$];
    longint start;
    set_deq(DEQ_PACED, 100, 64);
    start = cyc;
    while (cyc - start < cycles) begin
      wait_cycles(64);
      for (int p = 0; p < PORTS; p++) begin
        port_keys(p, keys);
        if (keys.size() > 60) begin
          int rank;
          rank = 50 + int'($urandom % (keys.size() - 55));
          void'(send(port_flow[p], keys[rank] + 32'($urandom % 2), 64));
        end
      end
    end
    set_deq(DEQ_OFF);
  endtask

  // Inserts at the end of a full tail, timed at the pins
  // Port 0 gives up TAIL_INSERTS + 1 entries and waits for a renewal pass.
  // It then takes TAIL_INSERTS keys later than all it holds and one key
  // earlier than all. Descriptors of a port are placed one at a time in
  // admission order, so the early key reaches the head only once every
  // late key has walked to the tail's end, and from the first late key's
  // admission to the request that returns the early key is at least
  // TAIL_INSERTS walks. The MAC asks once a frame meanwhile, as at the rate.
  localparam int TAIL_INSERTS = 20;

  task automatic measure_walk();
    int first;
    int early;
    int tail;
    int least;
    int unsigned earliest;
    int unsigned keys[$];
    longint per_insert;
    longint start;
    set_deq(DEQ_OFF);
    wait_cycles(200);
    deq_min_live[0] = LIST_MAX - TAIL_INSERTS;
    deq_mode[0] = DEQ_ALWAYS;
    while (model.port_live(0) > LIST_MAX - TAIL_INSERTS - 1 || model.request_pending[0] || eg_valid[0] != 0) @(posedge clk);
    deq_mode[0] = DEQ_OFF;
    deq_min_live[0] = 0;
    wait_cycles(1000);

    tail = model.port_live(0) - HEAD_DEPTH;
    port_keys(0, keys);
    earliest = keys[0] - 32'd1;
    deq_mode[0] = DEQ_GRID;
    deq_period[0] = PAIR_CYCLES;
    deq_next[0] = cyc + PAIR_CYCLES;
    first = send(port_flow[0], pair_key[0] + 32'd1000, 64);
    for (int k = 1; k < TAIL_INSERTS; k++) void'(send(port_flow[0], pair_key[0] + 32'(1000 * (k + 1)), 64));
    early = send(port_flow[0], earliest, 64);
    start = cyc;
    while (model.table_[early].fate == FATE_NONE || model.table_[early].fate == FATE_LIVE) begin
      @(posedge clk);
      if (cyc - start > 100 * PAIR_CYCLES) break;
    end
    deq_mode[0] = DEQ_OFF;
    wait_cycles(10);

`ifdef DQM_HEAD_DEPTH
    $display("FIGURE head_depth %0d", `DQM_HEAD_DEPTH);
`endif
    if (model.table_[early].fate != FATE_EGRESS) begin
      fail($sformatf("tail-end inserts: the early key (handle %0d) did not leave by a request, state %s",
                     early, model.table_[early].fate.name()));
      return;
    end
    per_insert = (model.table_[early].out_cycle - model.table_[first].ingress_cycle) / TAIL_INSERTS;

    // A walk over the tail takes at least one skip step of two cycles for
    // every 24 nodes, the longest span the renewal pass lets stand
    least = 2 * (tail / 24);
    $display("tail-end inserts: %0d keys behind a tail of %0d nodes, first taken at cycle %0d, early key returned by the request of cycle %0d",
             TAIL_INSERTS, tail, model.table_[first].ingress_cycle, model.table_[early].out_cycle);
    $display("FIGURE insert_cycles_at_tail_end %0d", per_insert);
    if (per_insert > PAIR_CYCLES)
      fail($sformatf("tail-end inserts: %0d cycles an insert, limit %0d", per_insert, PAIR_CYCLES));
    if (per_insert < least)
      fail($sformatf("tail-end inserts: %0d cycles an insert, shorter than the %0d a walk over %0d nodes needs",
                     per_insert, least, tail));
  endtask

  // 3. Random traffic with expiry, policing and stalls

  task automatic test_random();
    int flows[$];
    int disabled_flow;
    int budget_flow;
    int slow_flow;
    int count;
    watchdog_ns = 900000.0;
    // start close to the wrap of the time of day, so that it wraps mid-run
    tod_set(64'h1_0000_0000 - 64'd90_000);
    bench_start();
    for (int i = 0; i < 3; i++)
      for (int p = 0; p < PORTS; p++) begin
        int flow;
        flow = 32 + 8 * i + p + int'($urandom % 4) * 64;
        configure_flow(flow, 1, p, 8191, 65535);
        flows.push_back(flow);
      end
    disabled_flow = 7;
    budget_flow = 9;
    slow_flow = 10;
    configure_flow(disabled_flow, 0, 1, 8191, 65535);
    configure_flow(budget_flow, 1, 2, 0, 65535, 40000 * 1024);
    configure_flow(slow_flow, 1, 3, 60, 4000);
    flows.push_back(disabled_flow);
    flows.push_back(budget_flow);
    flows.push_back(slow_flow);

    for (int p = 0; p < PORTS; p++) begin
      deq_mode[p] = DEQ_RANDOM;
      deq_percent[p] = 10;
      eg_ready_percent[p] = 70;
    end
    drop_ready_percent = 60;
    count = 0;
    while (count < 3000) begin
      @(posedge clk);
      if (cyc % 2000 == 0)
        for (int p = 0; p < PORTS; p++) deq_percent[p] = 1 + int'($urandom % 12);
      drop_hold_low = (cyc % 3000) > 2700;
      if (in_q.size() < 2 && chance(25)) begin
        int flow;
        int unsigned deadline;
        int kind;
        flow = flows[$urandom % flows.size()];
        kind = int'($urandom % 100);
        if (kind < 68) deadline = tod_time + 32'(10000 + $urandom % 70000);
        else if (kind < 76) deadline = tod_time + 32'(3000 + $urandom % 3000);
        else if (kind < 84) deadline = tod_time + 32'(1 << 30) - 32'(100000 + $urandom % 900000);
        else if (kind < 92) deadline = tod_time - 32'(20000 + $urandom % 900000);
        else deadline = tod_time + 32'(1 << 30) + 32'(20000 + $urandom % 900000);
        void'(send(flow, deadline, 64 + int'($urandom % 1455)));
        // a tie with the same deadline on another flow of the same port
        if (chance(10)) begin
          int other;
          other = flows[$urandom % 12];
          if (model.flow_port(other) == model.flow_port(flow)) void'(send(other, deadline, 64));
        end
        count++;
      end
    end
    finish_traffic(80000);
    backlog_release();
  endtask

  // Backlog in the input buffer behind a busy pending list
  // Each port in turn is filled with sorted keys and then with keys that
  // walk into its tail, with drop_ready held low. Once the list is full,
  // the descriptors that follow are dropped until the drop chain is full,
  // and then the input buffer fills behind the drop that cannot leave and
  // ingress stops. Each burst of requests frees a few nodes, and the
  // buffered descriptors are taken one per freed node, a few cycles apart,
  // while the place stage walks and earlier keys wait in the pending list.
  // Their appends queue for the link SRAM behind the walker, the refills
  // that the requests cause and each other. A key whose pending word is
  // written with a later descriptor's deadline, or that leaves the accept
  // stage without its append, shows in the drain as out of order or lost.
  // Few enough keys walk that the pending list stays well under its limit,
  // so every drop here is a full-list drop.
  localparam int BACKLOG_WALKERS = 30;
  localparam int BACKLOG_BURSTS = 16;
  localparam int BACKLOG_FREED = 4;
  localparam int BACKLOG_FLOW = 12;
  localparam int BACKLOG_STALL = 100;

  function automatic int unsigned backlog_walker();
    return 32'd300_000_000 - 32'd1000 * 32'($urandom % (LIST_MAX - HEAD_DEPTH - BACKLOG_WALKERS)) + 32'd500;
  endfunction

  // Ingress is stopped once the dispatcher has found no credit of the port
  // for BACKLOG_STALL cycles, with descriptors still offered
  task automatic backlog_wait_stall(int port, string step);
    longint start;
    start = cyc;
    while (cyc - ingress_port_last[port] < BACKLOG_STALL || in_q.size() == 0) begin
      @(posedge clk);
      if (cyc - start > 20000) begin
        fail($sformatf("backlog: ingress to port %0d still open %s, with %0d descriptors queued", port, step, model.port_live(port)));
        return;
      end
    end
  endtask

  task automatic backlog_release();
    longint freed;
    longint drops;
    setup_port_flows(BACKLOG_FLOW);
    drops = model.full_drops;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < LIST_MAX - BACKLOG_WALKERS; k++)
        void'(send(port_flow[p], 32'd300_000_000 - 32'd1000 * 32'(k), 64, 1));
      wait_ingress_empty(10000);

      drop_hold_low = 1;
      for (int k = 0; k < BACKLOG_WALKERS + 40 + BACKLOG_FREED * BACKLOG_BURSTS; k++)
        void'(send(port_flow[p], backlog_walker(), 64, 1));
      backlog_wait_stall(p, "after the fill");

      for (int burst = 0; burst < BACKLOG_BURSTS; burst++) begin
        freed = deq_accepts[p] + BACKLOG_FREED;
        deq_mode[p] = DEQ_ALWAYS;
        while (deq_accepts[p] < freed) @(posedge clk);
        deq_mode[p] = DEQ_OFF;
        backlog_wait_stall(p, $sformatf("after burst %0d", burst));
      end

      trim_ingress();
      drop_hold_low = 0;
      drain(40000);
    end
    if (model.full_drops == drops) fail("backlog: no port dropped a descriptor at a full list");
    $display("backlog: %0d full-list drops over %0d ports", model.full_drops - drops, PORTS);
    finish_traffic(20000);
  endtask

  // 4. Registers and memory windows, with traffic running

  task automatic test_apb();
    logic [31:0] words[16];
    logic [31:0] data;
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    longint start;
    longint taken;
    int unsigned time_low;
    int unsigned time_high;
    logic [13:0] unmapped[6] = '{14'h0018, 14'h03FC, 14'h1C00, 14'h2000, 14'h2400, 14'h3FFC};
    watchdog_ns = 200000.0;
    bench_start();
    setup_port_flows(200);
    for (int p = 0; p < PORTS; p++) begin
      traffic_flows.push_back(port_flow[p]);
      deq_mode[p] = DEQ_RANDOM;
      deq_percent[p] = 20;
    end
    traffic_run = 1;
    fork
      traffic_source();
    join_none

    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_BIST_FAIL, 32'h0, 32'h0000_FFFF);
    apb_expect(REG_STATUS, 32'h0, 32'h300);

    // CONTROL stops ingress
    apb_write(REG_CONTROL, 32'h0);
    apb_expect(REG_CONTROL, 32'h0, 32'h1);
    wait_cycles(40);
    taken = model.ingress_total;
    wait_cycles(300);
    if (model.ingress_total != taken) fail("descriptors taken while CONTROL.ingress_enable was 0");
    apb_write(REG_CONTROL, 32'h1);
    apb_expect(REG_CONTROL, 32'h1, 32'h1);
    wait_cycles(100);
    if (model.ingress_total == taken) fail("ingress did not resume after CONTROL.ingress_enable was set");

    // TIME
    time_low = tod_time;
    apb_read(REG_TIME, data);
    time_high = tod_time;
    if (time_after(time_low - 32'd200, data) || time_after(data, time_high))
      fail($sformatf("TIME reads 0x%08h, outside 0x%08h to 0x%08h", data, time_low, time_high));

    // FLOW_CFG on idle flows
    for (int i = 0; i < 16; i++) begin
      words[i] = $urandom;
      apb_write(WIN_FLOW_CFG + 14'(4 * (100 + 9 * i)), words[i]);
    end
    for (int i = 0; i < 16; i++) apb_expect(WIN_FLOW_CFG + 14'(4 * (100 + 9 * i)), words[i]);

    // BUCKET: rate 0 so that a scrub leaves tokens alone
    for (int i = 0; i < 8; i++) begin
      int flow;
      flow = 101 + 9 * i;
      apb_write(WIN_FLOW_CFG + 14'(4 * flow), flow_word(0, i % 4, 0, 65535));
      words[i] = $urandom % (65535 * 1024);
      words[i + 8] = tod_time - ($urandom % 1000);
      apb_write(WIN_BUCKET + 14'(8 * flow), words[i]);
      apb_write(WIN_BUCKET + 14'(8 * flow + 4), words[i + 8]);
    end
    for (int i = 0; i < 8; i++) begin
      int flow;
      flow = 101 + 9 * i;
      apb_expect(WIN_BUCKET + 14'(8 * flow), words[i]);
      apb_read(WIN_BUCKET + 14'(8 * flow + 4), data);
      if (data != words[i + 8] && (time_after(words[i + 8], data) || time_after(data, tod_time)))
        fail($sformatf("flow %0d: bucket last reads 0x%08h, written 0x%08h", flow, data, words[i + 8]));
    end

    // ADMIT and DROPS on idle flows
    for (int i = 0; i < 5; i++) begin
      int flow;
      flow = 102 + 9 * i;
      words[3 * i] = $urandom;
      words[3 * i + 1] = $urandom;
      words[3 * i + 2] = $urandom;
      apb_write(WIN_ADMIT + 14'(8 * flow), words[3 * i]);
      apb_write(WIN_ADMIT + 14'(8 * flow + 4), words[3 * i + 1]);
      apb_write(WIN_DROPS + 14'(4 * flow), words[3 * i + 2]);
    end
    for (int i = 0; i < 5; i++) begin
      int flow;
      flow = 102 + 9 * i;
      apb_expect(WIN_ADMIT + 14'(8 * flow), words[3 * i]);
      apb_expect(WIN_ADMIT + 14'(8 * flow + 4), words[3 * i + 1]);
      apb_expect(WIN_DROPS + 14'(4 * flow), words[3 * i + 2]);
    end

    // writes to read-only registers are ignored without an error
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_BIST_FAIL, 32'hFFFF_FFFF);
    apb_write(REG_TIME, 32'h0);
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_STATUS, 32'h0, 32'h300);
    apb_expect(REG_BIST_FAIL, 32'h0, 32'h0000_FFFF);
    time_low = tod_time;
    apb_read(REG_TIME, data);
    if (time_after(time_low - 32'd200, data) || time_after(data, tod_time))
      fail($sformatf("TIME reads 0x%08h after a write of zero, time of day 0x%08h", data, tod_time));

    // apb_paddr[1:0] is ignored
    for (int low = 1; low < 4; low++) apb_expect(REG_ID | 14'(low), ID_VALUE);
    words[0] = $urandom;
    apb_write(WIN_FLOW_CFG + 14'(4 * 99) + 14'd2, words[0]);
    apb_expect(WIN_FLOW_CFG + 14'(4 * 99), words[0]);
    apb_expect(WIN_FLOW_CFG + 14'(4 * 99) + 14'd3, words[0]);

    // unmapped addresses: error, no effect, reads zero
    apb_write(WIN_FLOW_CFG, 32'h1234_5678);
    apb_write(WIN_DROPS, 32'h0000_0055);
    foreach (unmapped[i]) begin
      apb_access(1, unmapped[i], 32'hFFFF_FFFF, rdata, slverr, completed);
      if (!completed || !slverr) fail($sformatf("write to unmapped 0x%04h: pslverr %0d", unmapped[i], slverr));
      apb_access(0, unmapped[i], 32'h0, rdata, slverr, completed);
      if (!completed || !slverr || rdata != 0)
        fail($sformatf("read of unmapped 0x%04h: pslverr %0d, data 0x%08h", unmapped[i], slverr, rdata));
    end
    apb_expect(WIN_FLOW_CFG, 32'h1234_5678);
    apb_expect(WIN_DROPS, 32'h0000_0055);
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CONTROL, 32'h1, 32'h1);

    // Every address bit of the four top memories: flow 0 and flows 1 << b
    // each keep their own word in every window. Rate 0 and a cap above the
    // tokens keep the scrub from changing the tokens.
    begin
      int aflows[9] = '{0, 1, 2, 4, 8, 16, 32, 64, 128};
      foreach (aflows[i]) begin
        apb_write(WIN_FLOW_CFG + 14'(4 * aflows[i]), flow_word(0, i % 4, 0, 60000 + i));
        apb_write(WIN_BUCKET + 14'(8 * aflows[i]), 32'(1000 * (i + 1)));
        apb_write(WIN_ADMIT + 14'(8 * aflows[i]), 32'h0100 + 32'(i));
        apb_write(WIN_ADMIT + 14'(8 * aflows[i] + 4), 32'h0200 + 32'(i));
        apb_write(WIN_DROPS + 14'(4 * aflows[i]), 32'h0300 + 32'(i));
      end
      foreach (aflows[i]) begin
        apb_expect(WIN_FLOW_CFG + 14'(4 * aflows[i]), flow_word(0, i % 4, 0, 60000 + i));
        apb_expect(WIN_BUCKET + 14'(8 * aflows[i]), 32'(1000 * (i + 1)));
        apb_expect(WIN_ADMIT + 14'(8 * aflows[i]), 32'h0100 + 32'(i));
        apb_expect(WIN_ADMIT + 14'(8 * aflows[i] + 4), 32'h0200 + 32'(i));
        apb_expect(WIN_DROPS + 14'(4 * aflows[i]), 32'h0300 + 32'(i));
      end
    end

    traffic_run = 0;
    wait_cycles(10);
    finish_traffic();
    $display("APB longest access: %0d pclk wait cycles", apb_wait_max);
  endtask

  // 5. TAP

  // Boundary-scan view of the functional pins, in a fixed order of the bench
  localparam int BSR_INPUTS = 164;
  localparam int BSR_OUTPUTS = 189;

  function automatic logic [BSR_OUTPUTS-1:0] pin_outputs();
    return {in_ready, drop_valid, drop_handle, tod_ready, deq_ready, eg_valid, eg_data,
            apb_prdata, apb_pready, apb_pslverr};
  endfunction

  task automatic drive_pin_inputs(logic [BSR_INPUTS-1:0] value);
    {in_valid, in_data, drop_ready, tod_valid, tod_time, deq_valid, eg_ready,
     apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = value;
  endtask

  // Port widths in cell order, which is also the order of the two vectors above
  localparam int INPUT_WIDTHS[12] = '{1, 72, 1, 1, 32, 4, 4, 1, 1, 1, 14, 32};
  localparam int OUTPUT_WIDTHS[10] = '{1, 1, 16, 1, 4, 4, 128, 32, 1, 1};

  // Cell of bit k of a pin vector whose first port starts at cell first
  function automatic int pin_cell(int widths[], int first, int k);
    int low;
    int start;
    low = 0;
    for (int i = widths.size() - 1; i >= 0; i--) begin
      if (k < low + widths[i]) begin
        start = first;
        for (int j = 0; j < i; j++) start += widths[j];
        return start + k - low;
      end
      low += widths[i];
    end
    return -1;
  endfunction

  // Input bit k carries bit 'round' of k + 1. Output cells capture a core held
  // in reset, which is constant, so their codes are 0 or 511 and never match.
  function automatic logic [BSR_INPUTS-1:0] input_code(int round);
    logic [BSR_INPUTS-1:0] value;
    for (int k = 0; k < BSR_INPUTS; k++) begin
      int code;
      code = k + 1;
      value[k] = code[round];
    end
    return value;
  endfunction

  // Shift-DR of length zeros with a visit to Pause-DR after the first bit
  // and after every 37th, three tck cycles in each
  task automatic tap_dr_paused(input int length, output logic [511:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_step(1);
    tap_step(0);
    tap_step(0);
    for (int i = 0; i < length; i++) begin
      bit pause;
      pause = (i % 37 == 0) && i != length - 1;
      tap_cycle(i == length - 1 || pause, 0, bit_out);
      data_out[i] = bit_out;
      if (pause) begin
        tap_step(0);
        repeat (3) tap_step(0);
        tap_step(1);
        tap_step(0);
      end
    end
    tap_step(1);
    tap_step(0);
  endtask

  task automatic test_tap();
    logic [511:0] data_out;
    logic [511:0] pattern;
    logic [3:0] captured;
    logic bit_out;
    logic [7:0] ir_stream;
    int length;
    int input_position[BSR_INPUTS];
    int output_position[BSR_OUTPUTS];
    int owner[BSR_LENGTH];
    logic [511:0] rounds[9];
    logic [BSR_OUTPUTS-1:0] pins[9];
    logic [BSR_INPUTS-1:0] drive;
    watchdog_ns = 2.0e6;
    bench_start();
    set_gate_check(GATES_FUNC);
    tap_step(0);

    // IDCODE is selected after reset
    tap_dr('0, 32, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after reset reads 0x%08h", data_out[31:0]));

    // IR length and capture
    tap_step(1);
    tap_step(1);
    tap_step(0);
    tap_step(0);
    for (int i = 0; i < 8; i++) begin
      tap_cycle(i == 7, 1, bit_out);
      ir_stream[i] = bit_out;
    end
    tap_step(1);
    tap_step(0);
    if (ir_stream !== 8'b1111_0001) fail($sformatf("IR shift gives %b, expected capture 0001 and length 4", ir_stream));

    // BYPASS and unused codes
    tap_dr_length(length);
    if (length != 1) fail($sformatf("BYPASS register is %0d bits", length));
    pattern = 512'hA5;
    tap_dr(pattern, 8, data_out);
    if (data_out[7:0] !== 8'h4A) fail($sformatf("BYPASS shifts %b for %b", data_out[7:0], pattern[7:0]));
    for (int i = 0; i < 5; i++) begin
      logic [3:0] codes[5] = '{4'b0011, 4'b0101, 4'b0111, 4'b1011, 4'b1110};
      tap_load(codes[i]);
      tap_dr_length(length);
      if (length != 1) fail($sformatf("unused code %b selects %0d bits", codes[i], length));
    end

    tap_load(IR_IDCODE);
    tap_dr_length(length);
    if (length != 32) fail($sformatf("IDCODE register is %0d bits", length));
    tap_dr('0, 32, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE reads 0x%08h", data_out[31:0]));

    tap_load(IR_BIST_STATUS);
    tap_dr_length(length);
    if (length != BIST_STATUS_LENGTH) fail($sformatf("BIST_STATUS register is %0d bits", length));
    tap_dr('0, BIST_STATUS_LENGTH, data_out);
    if (data_out[17:0] !== 18'h0) fail($sformatf("BIST_STATUS reads 0x%05h before any BIST", data_out[17:0]));

    tap_load(IR_SAMPLE);
    tap_dr_length(length, BSR_LENGTH + 10);
    if (length != BSR_LENGTH) fail($sformatf("boundary-scan register is %0d bits", length));

    // Find each pin's cell, with the core and the APB slave held in reset
    // the core clock is stopped meanwhile to keep the run short
    monitor_on = 0;
    drivers_on = 0;
    rst_n = 0;
    rst_n_settled = 0;
    presetn = 0;
    model.core_reset();
    wait_cycles(4);
    clk_on = 0;
    for (int round = 0; round < 9; round++) begin
      drive_pin_inputs(input_code(round));
      tap_dr('0, BSR_LENGTH, rounds[round]);
    end
    foreach (owner[i]) owner[i] = -1;
    for (int k = 0; k < BSR_INPUTS; k++) begin
      int code;
      code = k + 1;
      input_position[k] = -1;
      for (int i = 0; i < BSR_LENGTH; i++) begin
        bit match;
        match = 1;
        for (int round = 0; round < 9; round++)
          if (rounds[round][i] !== code[round]) match = 0;
        if (match) begin
          if (input_position[k] >= 0) fail($sformatf("input pin bit %0d captured in two cells", k));
          input_position[k] = i;
        end
      end
      if (input_position[k] < 0) fail($sformatf("input pin bit %0d is captured by no boundary cell", k));
      else owner[input_position[k]] = k;
    end

    // EXTEST: each position drives its own number onto the output pins
    tap_load(IR_EXTEST);
    for (int round = 0; round < 9; round++) begin
      for (int i = 0; i < BSR_LENGTH; i++) begin
        int code;
        code = i + 1;
        pattern[i] = code[round];
      end
      tap_dr(pattern, BSR_LENGTH, data_out);
      #1.0;
      pins[round] = pin_outputs();
    end
    for (int m = 0; m < BSR_OUTPUTS; m++) begin
      int code;
      code = 0;
      for (int round = 0; round < 9; round++) code[round] = pins[round][m];
      output_position[m] = code - 1;
      if (code < 1 || code > BSR_LENGTH) fail($sformatf("output pin bit %0d follows no boundary cell (code %0d)", m, code));
      else if (owner[code - 1] >= 0) fail($sformatf("output pin bit %0d shares cell %0d", m, code - 1));
      else owner[code - 1] = BSR_INPUTS + m;
    end
    foreach (owner[i]) if (owner[i] < 0) fail($sformatf("boundary cell %0d serves no pin", i));

    // cell order of the integration notes, where cell 352 is the first out
    for (int k = 0; k < BSR_INPUTS; k++)
      if (input_position[k] >= 0 && BSR_LENGTH - 1 - input_position[k] != pin_cell(INPUT_WIDTHS, 0, k))
        fail($sformatf("input pin bit %0d is in cell %0d, expected cell %0d", k, BSR_LENGTH - 1 - input_position[k],
                       pin_cell(INPUT_WIDTHS, 0, k)));
    for (int m = 0; m < BSR_OUTPUTS; m++)
      if (output_position[m] >= 0 && BSR_LENGTH - 1 - output_position[m] != pin_cell(OUTPUT_WIDTHS, BSR_INPUTS, m))
        fail($sformatf("output pin bit %0d is in cell %0d, expected cell %0d", m, BSR_LENGTH - 1 - output_position[m],
                       pin_cell(OUTPUT_WIDTHS, BSR_INPUTS, m)));

    // EXTEST with random data: outputs follow the cells, inputs are captured
    repeat (3) begin
      for (int i = 0; i < 512; i++) pattern[i] = $urandom % 2;
      for (int k = 0; k < BSR_INPUTS; k++) drive[k] = $urandom % 2;
      drive_pin_inputs(drive);
      tap_dr(pattern, BSR_LENGTH, data_out);
      #1.0;
      for (int k = 0; k < BSR_INPUTS; k++)
        if (input_position[k] >= 0 && data_out[input_position[k]] !== drive[k])
          fail($sformatf("EXTEST: input pin bit %0d captured %b, driven %b", k, data_out[input_position[k]], drive[k]));
      for (int m = 0; m < BSR_OUTPUTS; m++)
        if (output_position[m] >= 0 && output_position[m] < BSR_LENGTH && pins[0][m] !== 1'bx) begin
          logic [BSR_OUTPUTS-1:0] now_pins;
          now_pins = pin_outputs();
          if (now_pins[m] !== pattern[output_position[m]])
            fail($sformatf("EXTEST: output pin bit %0d is %b, cell %0d holds %b", m, now_pins[m], output_position[m], pattern[output_position[m]]));
        end
    end
    $display("boundary scan: %0d input and %0d output cells located", BSR_INPUTS, BSR_OUTPUTS);

    // Pause-DR holds the data register (IEEE 1149.1): a SAMPLE shifted out
    // with pauses reads as one shifted out without
    tap_load(IR_SAMPLE);
    repeat (2) begin
      logic [511:0] plain;
      for (int k = 0; k < BSR_INPUTS; k++) drive[k] = $urandom % 2;
      drive_pin_inputs(drive);
      tap_dr('0, BSR_LENGTH, plain);
      tap_dr_paused(BSR_LENGTH, data_out);
      for (int i = 0; i < BSR_LENGTH; i++)
        if (data_out[i] !== plain[i])
          fail($sformatf("SAMPLE with Pause-DR: bit %0d reads %b, %b without pauses", i, data_out[i], plain[i]));
    end

    // Test-Logic-Reset gives the pins back to the core
    tap_reset();
    #1.0;
    if (in_ready !== 0 || deq_ready !== 0 || eg_valid !== 0 || drop_valid !== 0 || tod_ready !== 0)
      fail("core outputs not low in core reset after EXTEST ended");
    drive_pin_inputs('0);
    apb_idle();
    clk_on = 1;
    drivers_on = 1;
    presetn = 1;
    #100.0;
    monitor_on = 1;
    core_reset_end();

    // SCAN: test mode must leave the TAP working
    set_gate_check(GATES_OFF);
    test_clk_on = 1;
    outputs_checked = 0;
    tap_load(IR_SCAN);
    tap_dr_length(length);
    if (length != 1) fail($sformatf("SCAN selects %0d bits, expected bypass", length));
    tap_ir(IR_IDCODE, captured);
    if (captured !== 4'b0001) fail($sformatf("TAP: IR captured %b in test mode", captured));
    tap_dr('0, 32, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after SCAN reads 0x%08h", data_out[31:0]));
    tap_load(IR_SCAN);
    wait_cycles(20);

    // Capture and shift, with a second shift ending mid-round so that the
    // next one must start from the top again
    set_gate_check(GATES_TEST);
    repeat (6) @(negedge test_clk);
    for (int burst = 0; burst < 2; burst++) begin
      #1.0;
      scan_en = 1;
      repeat (6 * 5 + 3 * burst) @(negedge test_clk);
      #1.0;
      scan_en = 0;
      repeat (6) @(negedge test_clk);
    end
    set_gate_check(GATES_OFF);
    if (PROBES && (shift_gate_cycles == 0 || capture_gate_cycles == 0))
      fail($sformatf("group gates checked in %0d shift and %0d capture cycles", shift_gate_cycles, capture_gate_cycles));

    trst_n = 0;
    #200.0;
    trst_n = 1;
    tap_after_trst();
    tap_dr('0, 32, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after trst_n reads 0x%08h", data_out[31:0]));
    test_clk_on = 0;

    // the core ran on test_clk in test mode, so reset it and check it works
    core_reset_begin();
    presetn = 0;
    #200.0;
    presetn = 1;
    outputs_checked = 1;
    core_reset_end();
    set_gate_check(GATES_FUNC);
    apb_write(REG_CONTROL, 32'h1);
    setup_port_flows(40);
    for (int i = 0; i < 40; i++) void'(send(port_flow[i % 4], tod_time + 32'd100000 + 32'(i * 10), 64));
    finish_traffic();
    set_gate_check(GATES_OFF);
    if (PROBES && func_gate_cycles == 0) fail("group gates never checked in functional mode");
    $display("group gates: %0d shift, %0d capture and %0d functional cycles checked", shift_gate_cycles,
             capture_gate_cycles, func_gate_cycles);
  endtask

  // 6. BIST from APB and from the TAP, started in mid-traffic

  int bist_status_retries = 0;

  task automatic bist_wait_done(bit from_tap);
    logic [31:0] status;
    logic [511:0] data_out;
    longint start;
    start = cyc;
    forever begin
      if (from_tap) begin
        tap_dr('0, BIST_STATUS_LENGTH, data_out);
        status = {22'h0, data_out[17], data_out[16], data_out[15:0]};
        if (status[17]) begin
          if (status[16]) fail("BIST_STATUS: done and running together");
          if (status[15:0] != 0) fail($sformatf("BIST_STATUS: fail bits 0x%04h", status[15:0]));
          break;
        end
      end else begin
        int retries;
        apb_read_retry(REG_STATUS, status, retries);
        bist_status_retries += retries;
        if (status[9]) begin
          if (status[8]) fail("STATUS: BIST done and running together");
          break;
        end
      end
      if (cyc - start > 400000) begin
        fail("BIST did not finish");
        break;
      end
      wait_cycles(200);
    end
    // the reset at the end of BIST clears CONTROL.ingress_enable
    ingress_state = INGRESS_CLOSED;
    ingress_after_reset = 1;
    bist_stopped = 0;
    $display("BIST done %0d cycles after the start", cyc - start);

    // every handle taken before the stop, the last ones included, has left
    late_taken = 0;
    late_returned = 0;
    for (int h = 0; h < 65536; h++) begin
      if (model.table_[h].fate == FATE_NONE) continue;
      if (model.table_[h].ingress_cycle >= bist_start_cycle) begin
        late_taken++;
        if (model.table_[h].fate == FATE_DROP) late_returned++;
      end
      if (model.table_[h].fate == FATE_LIVE)
        fail($sformatf("handle %0d (port %0d) taken at cycle %0d was not returned by the BIST drain",
                       h, model.table_[h].port, model.table_[h].ingress_cycle));
    end
    $display("BIST: %0d handles taken after the start was issued, %0d of them drained, last taken %0d cycles before the stop was certain",
             late_taken, late_returned, bist_stop_cycle - bist_last_taken);
    if (late_taken == 0) fail("no descriptor was taken between the BIST start and the stop of ingress");
  endtask

  longint bist_start_cycle;
  longint bist_stop_cycle;
  longint bist_last_taken;
  int late_taken;
  int late_returned;

  // Offer a new descriptor in every cycle that in_ready allows, so that the
  // controller and not the bench stops ingress.
  task automatic bist_offer();
    traffic_gap = 1;
    while (!in_valid) @(posedge clk);
    wait_cycles(40);
    bist_offering = 1;
  endtask

  // From here on BIST runs, so nothing may be taken or requested
  task automatic bist_stop();
    @(negedge clk);
    bist_stop_cycle = cyc;
    bist_last_taken = model.last_ingress_cycle;
    bist_offering = 0;
    bist_stopped = 1;
  endtask

  task automatic bist_traffic_start();
    longint stopped;
    for (int p = 0; p < PORTS; p++) begin
      traffic_flows.push_back(port_flow[p]);
      deq_mode[p] = DEQ_RANDOM;
      deq_percent[p] = 5;
      eg_ready_percent[p] = 80;
    end
    drop_ready_percent = 70;
    traffic_run = 1;
    fork
      traffic_source();
    join_none
  endtask

  task automatic bist_resume();
    logic [31:0] fail_bits;
    longint taken;
    traffic_run = 0;
    traffic_gap = 8;
    trim_ingress();
    apb_read(REG_BIST_FAIL, fail_bits);
    if (fail_bits[15:0] != 0) fail($sformatf("BIST_FAIL reads 0x%04h", fail_bits[15:0]));
    apb_expect(REG_STATUS, 32'h20F, 32'h30F);
    model.bist_active = 0;
    model.bist_end_cycle = cyc;
    wait_cycles(50);
    rst_n_settled = 1;
    // memories hold test patterns now
    for (int f = 0; f < FLOWS; f++) model.counters_valid[f] = 0;
    apb_expect(REG_CONTROL, 32'h0, 32'h1);
    wait_cycles(60);
    setup_port_flows(port_flow[0]);
    apb_write(REG_CONTROL, 32'h1);
    check_ports_take_traffic();
    taken = model.ingress_total;
    for (int i = 0; i < 60; i++) void'(send(port_flow[i % 4], tod_time + 32'd200000 + 32'(i * 10), 64 + i));
    wait_ingress_empty(20000);
    if (model.ingress_total - taken < 60)
      fail($sformatf("%0d descriptors taken after BIST, expected at least 60", model.ingress_total - taken));
  endtask

  task automatic test_bist();
    logic [3:0] captured;
    int flows[PORTS];
    watchdog_ns = 800000.0;
    bench_start();
    setup_port_flows(60);

    // from APB, in mid-traffic with some queued
    for (int i = 0; i < 120; i++) void'(send(port_flow[i % 4], tod_time + 32'd5_000_000 - 32'(i * 10), 64));
    bist_traffic_start();
    wait_cycles(1500);
    bist_offer();
    model.bist_active = 1;
    rst_n_settled = 0;
    $display("BIST from APB with %0d descriptors queued", model.live_count);
    bist_start_cycle = cyc;

    // the write is acknowledged only after the core has taken it
    apb_write(REG_BIST_CTRL, 32'h1);
    bist_stop();

    // a second start while BIST runs is ignored
    wait_cycles(300);
    apb_write(REG_BIST_CTRL, 32'h1);
    wait_cycles(500);
    bist_wait_done(0);
    bist_resume();
    drain(20000);
    check_all_counters();
    check_port_credits("credits after the BIST from APB");

    // from the TAP, with full lists (more descriptors arrive than fit)
    flows = port_flow;
    fill_ports(flows, 260, tod_time + 32'd50_000_000, 100);
    wait_cycles(200);
    bist_traffic_start();
    wait_cycles(300);
    bist_offer();
    model.bist_active = 1;
    rst_n_settled = 0;
    $display("BIST from the TAP with %0d descriptors queued", model.live_count);
    tap_step(0);
    bist_start_cycle = cyc;

    // BIST_START takes effect at Run-Test/Idle, and one more tck period
    // covers its synchronizer
    tap_ir(IR_BIST_START, captured);
    tap_step(0);
    bist_stop();
    tap_load(IR_BIST_STATUS);
    wait_cycles(800);
    bist_wait_done(1);
    bist_resume();
    $display("STATUS polls repeated after pslverr: %0d", bist_status_retries);
    finish_traffic();
    check_port_credits("credits after the BIST from the TAP");
    $display("every port took traffic after %0d of %0d BIST resets", port_checks_passed, port_checks);

    // both tests must have switched every SRAM to its BIST port and back
    for (int m = 0; m < SRAMS; m++) begin
      if (PROBES && (sram_rises[m] < 2 || sram_falls[m] < 2))
        fail($sformatf("%s SRAM: A_BIST_EN rose %0d and fell %0d times in two BIST runs",
                       sram_names[m], sram_rises[m], sram_falls[m]));
    end
    $display("A_BIST_EN changes checked: %0d rises, %0d falls over %0d SRAMs",
             sram_rises.sum(), sram_falls.sum(), SRAMS);
  endtask

  // 7. Resets

  logic [31:0] reset_probe_value;

  task automatic pulse(int which, real length_ns);
    // which: bit 0 rst_n, bit 1 presetn, bit 2 trst_n
    if (which[0]) core_reset_begin();
    if (which[1]) presetn = 0;
    if (which[2]) trst_n = 0;
    #(length_ns);
    if (which[1]) presetn = 1;
    if (which[2]) trst_n = 1;
    if (which[0]) core_reset_end();
  endtask

  // tms stays high over the trst_n synchroniser's cycles, which keeps a
  // reset TAP in Test-Logic-Reset, then Run-Test/Idle
  task automatic tap_after_trst();
    repeat (3) tap_step(1);
    tap_step(0);
  endtask

  // Every port takes traffic after a core reset
  //
  // A port left without credits holds its descriptor in the dispatcher's
  // output stage, and that stops ingress for every port. So we first let the
  // ports empty their lists and then send one descriptor at a time to each
  // port.
  //
  // A descriptor needs one pass of the dispatcher (two memory reads of two
  // cycles, the rate check and the write-back), perhaps behind a scrub or an
  // APB access, then p + 1 hops, an insert into a short list, the request and
  // at most five cycles to egress. That is under 60 cycles, and we allow 200.
  // The initial credits are back long before, because they reach the
  // dispatcher about 24 cycles after the release and the flow setup alone
  // takes longer.
  localparam longint PORT_CHECK_LIMIT = 200;
  int port_checks = 0;
  int port_checks_passed = 0;
  longint port_check_longest = 0;

  task automatic check_ports_take_traffic();
    int modes[PORTS];
    longint start;
    bit stuck;
    port_checks++;
    modes = deq_mode;
    deq_mode = '{default: DEQ_ALWAYS};

    // Lists empty
    //
    // Descriptors taken after the one without a credit stay in the
    // dispatcher behind it, so only the port of the earliest is named.
    start = cyc;
    while (model.live_count > 0 && cyc - start <= PORT_CHECK_LIMIT) @(posedge clk);
    stuck = model.live_count > 0;
    if (stuck) begin
      int first;
      first = -1;
      for (int p = 0; p < PORTS; p++)
        foreach (model.live_q[p][i])
          if (first < 0 || model.table_[model.live_q[p][i]].seq < model.table_[first].seq) first = model.live_q[p][i];
      if (first >= 0)
        fail($sformatf("port %0d: handle %0d, taken after the core reset, did not reach the MAC within %0d cycles, and %0d more wait behind it",
                       model.table_[first].port, first, PORT_CHECK_LIMIT, model.live_count - 1));
      else
        fail($sformatf("%0d policed descriptors taken after the core reset were not dropped within %0d cycles",
                       model.live_count, PORT_CHECK_LIMIT));
    end

    // One descriptor per port
    for (int p = 0; p < PORTS && !stuck; p++) begin
      int handle;
      handle = send(port_flow[p], tod_time + 32'd1_000_000, 64);
      start = cyc;
      while ((in_q.size() > 0 || in_valid) && cyc - start <= PORT_CHECK_LIMIT) @(posedge clk);
      while (model.is_live(handle) && cyc - start <= PORT_CHECK_LIMIT) @(posedge clk);
      if (in_q.size() > 0 || in_valid) begin
        fail($sformatf("port %0d: a descriptor sent after the core reset was not taken within %0d cycles",
                       p, PORT_CHECK_LIMIT));
        stuck = 1;
      end else if (model.table_[handle].fate != FATE_EGRESS) begin
        fail($sformatf("port %0d: a descriptor sent after the core reset did not reach the MAC within %0d cycles (%s)",
                       p, PORT_CHECK_LIMIT, model.table_[handle].fate.name()));
        stuck = 1;
      end else if (cyc - start > port_check_longest) begin
        port_check_longest = cyc - start;
      end
    end
    if (!stuck) port_checks_passed++;
    deq_mode = modes;
  endtask

  // Exact credits of every port
  //
  // A descriptor that finds its list full keeps its credit until the drop
  // chain has taken its handle. With drop_ready low a port therefore takes
  // its four credits, plus one for each chain entry its drops can reach (two
  // per hop from its own down to port 0, and the drop merger's output
  // register and skid entry), plus the descriptor that then waits in the
  // dispatcher for a credit. The ingress register takes no descriptor behind
  // one that may wait, and the waiting descriptor stops ingress for every
  // port, so the ports are tried one at a time and drop_ready is released in
  // between.
  localparam int CREDIT_BURST = 24;

  task automatic check_port_credits(string step);
    fill_ports(port_flow, LIST_MAX, tod_time + 32'd500_000_000, 100);
    wait_listed(LIST_MAX);

    for (int p = 0; p < PORTS; p++) begin
      longint start_count;
      longint taken;
      int expected;
      expected = CREDITS + 2 * (p + 1) + 2 + 1;
      start_count = model.port_ingress[p];
      drop_hold_low = 1;
      for (int i = 0; i < CREDIT_BURST; i++) void'(send(port_flow[p], tod_time + 32'd400_000_000 + 32'(i), 64));
      wait_cycles(500);
      taken = model.port_ingress[p] - start_count;
      wait_cycles(300);
      if (model.port_ingress[p] - start_count != taken)
        fail($sformatf("%s: port %0d: %0d descriptors taken while drop_ready was held low with its list full",
                       step, p, model.port_ingress[p] - start_count - taken));
      else if (taken != expected)
        fail($sformatf("%s: port %0d took %0d descriptors with its list full and drop_ready low, expected %0d for four credits",
                       step, p, taken, expected));
      $display("%s: port %0d took %0d descriptors, %0d expected", step, p, taken, expected);
      drop_hold_low = 0;
      trim_ingress();
      wait_ingress_empty(2000);
      wait_cycles(300);
    end

    finish_traffic(40000);
  endtask

  task automatic reset_recover(int which);
    logic [511:0] data_out;
    if (which[2]) begin
      tap_after_trst();
      tap_dr('0, 32, data_out);
      if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after trst_n reads 0x%08h", data_out[31:0]));
    end
    if (which[0]) begin
      bit running;
      running = traffic_run;
      traffic_run = 0;
      apb_expect(REG_CONTROL, 32'h0, 32'h1);
      setup_port_flows(port_flow[0]);
      apb_write(REG_CONTROL, 32'h1);
      wait_ingress_empty(5000);
      wait_cycles(50);
      check_ports_take_traffic();
      traffic_run = running;
      if (running) fork traffic_source(); join_none
    end
    apb_expect(REG_ID, ID_VALUE);
  endtask

  // An APB write of the probe flow's configuration word, met by a reset.
  // Where rst_n meets the access it must end with pslverr, and the word then
  // holds the old or the new value. We allow two pclk cycles before pready
  // for the reset to cross into the APB domain.
  int sweep_outcomes[3];

  task automatic reset_sweep_step(int which, real offset_ns);
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit slverr;
    bit completed;
    real reset_ns;
    real done_ns;
    old_value = reset_probe_value;
    new_value = $urandom;
    fork
      begin
        apb_access(1, WIN_FLOW_CFG + 14'(4 * 250), new_value, rdata, slverr, completed);
        done_ns = $realtime;
      end
      begin
        @(posedge apb_psel);
        #(offset_ns);
        reset_ns = $realtime;
        pulse(which, 200.0);
      end
    join
    if (which == 1 && !completed) fail($sformatf("APB write met by rst_n at %0.1f ns never completed", offset_ns));
    if (which[0] && completed && !slverr && reset_ns < done_ns - APB_DRIVE - 10.0 - 40.0)
      fail($sformatf("APB write met by rst_n %0.1f ns after psel completed without pslverr", offset_ns));
    if (which == 1 || !which[0]) wait_cycles(2);
    apb_read(WIN_FLOW_CFG + 14'(4 * 250), rdata);
    if (completed && !slverr && rdata != new_value)
      fail($sformatf("write met by reset %0d at %0.1f ns completed without error but was not made (0x%08h)", which, offset_ns, rdata));
    else if (rdata != old_value && rdata != new_value)
      fail($sformatf("write met by reset %0d at %0.1f ns left 0x%08h", which, offset_ns, rdata));
    if (completed && slverr) sweep_outcomes[rdata == new_value ? 1 : 0]++;
    else if (completed) sweep_outcomes[2]++;
    reset_probe_value = rdata;
  endtask

  // Partitions and dispatcher out of reset in different cycles
  //
  // Every synchroniser releases a fixed number of cycles after rst_n, so we
  // hold the dispatcher's reset input and each partition's own synchronised
  // reset low by force and release them at chosen negedges. The dispatcher's
  // input is forced rather than the core synchroniser's output, because that
  // output also feeds the partition resets. A partition returns its initial
  // credits 16 cycles after its release, so a dispatcher released up to 15
  // cycles later must still count all four.
  task automatic test_reset();
    logic [31:0] rdata;
    logic [511:0] data_out;
    bit slverr;
    bit completed;
    int errors_seen;
    watchdog_ns = 1600000.0;

    // all three at the minimum length from the start state
    monitor_on = 0;
    tod_valid = 1;
    #200.0;
    presetn = 1;
    trst_n = 1;
    monitor_on = 1;
    core_reset_end();
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CONTROL, 32'h0, 32'h1);
    setup_port_flows(80);
    apb_write(REG_CONTROL, 32'h1);
    foreach (port_flow[p]) traffic_flows.push_back(port_flow[p]);
    apb_write(WIN_FLOW_CFG + 14'(4 * 250), 32'h0);
    reset_probe_value = 0;
    for (int p = 0; p < PORTS; p++) begin
      deq_mode[p] = DEQ_RANDOM;
      deq_percent[p] = 8;
      eg_ready_percent[p] = 80;
    end
    drop_ready_percent = 80;
    traffic_run = 1;
    fork
      traffic_source();
    join_none
    wait_cycles(800);

    // rst_n alone in mid-traffic, with an APB write that meets it
    core_reset_begin();
    apb_access(1, WIN_FLOW_CFG + 14'(4 * 250), 32'hDEAD_BEEF, rdata, slverr, completed);
    if (!completed || !slverr) fail($sformatf("APB write during rst_n: completed %0d, pslverr %0d", completed, slverr));
    #50.0;
    fork
      core_reset_end();
      begin
        // an access in the first pclk cycle after the release, then a checked one
        apb_access(0, REG_ID, 32'h0, rdata, slverr, completed);
        if (!completed || (!slverr && rdata != ID_VALUE)) fail("APB read right after rst_n release");
      end
    join
    apb_expect(WIN_FLOW_CFG + 14'(4 * 250), 32'h0);
    reset_recover(1);
    wait_cycles(800);

    // presetn alone in mid-traffic, with an access in flight
    fork
      apb_access(1, WIN_FLOW_CFG + 14'(4 * 250), 32'h1111_2222, rdata, slverr, completed);
      begin
        @(posedge apb_penable);
        #30.0;
        presetn = 0;
      end
    join
    #200.0;
    presetn = 1;
    apb_read(WIN_FLOW_CFG + 14'(4 * 250), rdata);
    if (rdata != 0 && rdata != 32'h1111_2222) fail($sformatf("probe word 0x%08h after presetn", rdata));
    reset_probe_value = rdata;
    apb_expect(REG_ID, ID_VALUE);
    wait_cycles(800);

    // trst_n alone, in the middle of a boundary-scan shift
    tap_step(0);
    tap_load(IR_SAMPLE);
    tap_step(1);
    tap_step(0);
    tap_step(0);
    repeat (20) tap_step(0);
    trst_n = 0;
    #200.0;
    trst_n = 1;
    reset_recover(4);
    wait_cycles(800);

    // minimum length, alone and together, at random phases
    for (int which = 1; which <= 7; which++) begin
      #($urandom % 97 + 0.13);
      pulse(which, 200.0);
      reset_recover(which);
      wait_cycles(300);
    end

    // rst_n alone right after a CONTROL write
    //
    // The write of ingress_enable is the last APB access before the reset, and
    // the core must come back with it at 0. We offer a descriptor to every port
    // from the assertion on and watch in_ready well past the 40 cycles that an
    // enabled ingress needs to open, then read CONTROL.
    traffic_run = 0;
    wait_ingress_empty(5000);
    apb_write(REG_CONTROL, 32'h1);
    wait_cycles(20);
    core_reset_begin();
    for (int p = 0; p < PORTS; p++) void'(send(port_flow[p], tod_time + 32'd1_000_000, 64));
    #200.0;
    core_reset_end();
    for (int i = 1; i <= 100; i++) begin
      @(negedge clk);
      if (in_ready) begin
        fail($sformatf("in_ready high %0d cycles after a core reset that followed a CONTROL write of 1, so ingress_enable did not stay 0", i));
        break;
      end
    end
    apb_read(REG_CONTROL, rdata);
    if (rdata[0] !== 1'b0)
      fail($sformatf("CONTROL reads 0x%08h after a core reset that followed a write of 1, expected ingress_enable 0", rdata));
    reset_recover(1);

    // sweep each reset over the cycles of an APB write between clocks
    for (int i = 0; i < 3; i++) begin
      int kinds[3] = '{1, 2, 3};
      for (real offset = 0.0; offset < 320.0; offset += 7.3) reset_sweep_step(kinds[i], offset);
    end
    $display("writes met by a reset: %0d with pslverr and not made, %0d with pslverr and made, %0d without error",
             sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[2]);
    reset_recover(1);

    traffic_run = 1;
    fork
      traffic_source();
    join_none
    wait_cycles(2000);
    traffic_run = 0;
    $display("every port took traffic after %0d of %0d core resets, at most %0d cycles from send to egress",
             port_checks_passed, port_checks, port_check_longest);
    finish_traffic();

    // credits after the last core reset
    check_port_credits("credits after the core resets");

    // skewed releases, the last at the largest skew the credit delay covers
`ifdef DQM_BENCH_PROBES
    foreach (partition_lags[i]) skewed_release(partition_lags[i]);
`else
    $display("skewed releases not run, the bench was built without its probes");
`endif
    $display("every port took traffic after %0d of %0d core resets, with the skewed releases",
             port_checks_passed, port_checks);
  endtask

  // 8. R1: keys at the cache and tail boundary, with dequeues and expiry during walks

  task automatic test_boundary();
    int unsigned keys[$];
    int handles[PORTS];
    int ranks[$] = '{14, 15, 16, 17, 18, 38, 39, 40, 41, 42, 46, 47, 48, 49, 50};
    int delays[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 14, 17, 20, 25, 30, 40, 55, 75};
    int depths[$] = '{16, HEAD_DEPTH - 1, HEAD_DEPTH, HEAD_DEPTH + 2, 160};
    int unsigned top[PORTS];
    int flows[PORTS];
    longint start;
    watchdog_ns = 1.5e6;
    bench_start();
    setup_port_flows(120);
    flows = port_flow;
    fill_ports(flows, 80, tod_time + 32'd50_000_000, 64);
    wait_listed(80);
    for (int p = 0; p < PORTS; p++) begin
      port_keys(p, keys);
      top[p] = keys[keys.size() - 1];
      deq_mode[p] = DEQ_PACED;
      deq_period[p] = 1 << 30;
      deq_next[p] = longint'(1) << 40;
    end

    // dequeue at each delay after a boundary insert
    foreach (ranks[r])
      foreach (delays[d]) begin
        for (int p = 0; p < PORTS; p++) begin
          int rank;
          rank = ranks[(r + p) % ranks.size()];
          port_keys(p, keys);
          handles[p] = send(port_flow[p], keys[rank] + ((d % 3 == 0) ? 0 : 1), 64);
        end
        start = cyc;
        for (int p = 0; p < PORTS; p++) begin
          while (!model.is_live(handles[p]) && cyc - start < 400) @(posedge clk);
          deq_next[p] = model.table_[handles[p]].ingress_cycle + delays[(d + p) % delays.size()];
        end
        for (int p = 0; p < PORTS; p++) begin
          top[p] += 64;
          void'(send(port_flow[p], top[p], 64));
        end
        wait_cycles(130);
      end

    // expiry during walks: one entry expires every ten cycles
    for (int p = 0; p < PORTS; p++) deq_mode[p] = DEQ_OFF;
    drain(30000);
    setup_port_flows(120);
    for (int round = 0; round < 3; round++) begin
      int unsigned base;
      base = tod_time + 32'd12000;
      fill_ports(flows, 100, base + 32'd6400, 64);
      for (int p = 0; p < PORTS; p++) top[p] = base + 32'd6400;
      start = cyc;
      while (cyc - start < 1100) begin
        wait_cycles(13 + round);
        for (int p = 0; p < PORTS; p++) begin
          int rank;
          port_keys(p, keys);
          while (keys.size() > 0 && !time_after(keys[0], tod_time + 32'd200)) void'(keys.pop_front());
          rank = ranks[(cyc / 13 + p) % ranks.size()] % 50;
          if (keys.size() > rank) void'(send(port_flow[p], keys[rank] + 32'(cyc % 2), 64));
          top[p] += 64;
          void'(send(port_flow[p], top[p], 64));
        end
      end
      drain(30000);
    end

    // equal deadlines in a short list, then in a long one
    equal_deadlines(6);
    equal_deadlines(120);

    // keys one nanosecond apart in a short list, around the cache's end and
    // deep into the tail
    setup_port_flows(120);
    foreach (depths[i]) neighbour_deadlines(depths[i]);
    neighbour_run();
    finish_traffic();
  endtask

  // Each port takes three copies of keys it holds, at ranks in the head
  // cache, at its end and in the tail, and three copies of two new keys.
  // The copies alternate between two flows of the port, and every copy
  // must leave behind the ones admitted before it.
  task automatic equal_deadlines(int depth);
    int unsigned keys[$];
    int ranks[$] = '{0, 1, depth / 2, depth - 1, 43, 44, 45, 46, 80};
    int flows[2][PORTS];
    int unsigned top;
    longint checks[PORTS];
    setup_port_flows(120);
    for (int p = 0; p < PORTS; p++) begin
      configure_flow(124 + p, 1, p, 8191, 65535);
      flows[0][p] = port_flow[p];
      flows[1][p] = 124 + p;
      checks[p] = model.port_tie_checks[p];
    end
    top = tod_time + 32'd40_000_000;
    fill_ports(flows[0], depth, top, 64);
    wait_listed(depth);

    for (int p = 0; p < PORTS; p++) begin
      int copies;
      copies = 0;
      port_keys(p, keys);
      foreach (ranks[r])
        if (ranks[r] < keys.size())
          repeat (3) void'(send(flows[copies++ % 2][p], keys[ranks[r]], 64));
      repeat (3) void'(send(flows[copies++ % 2][p], top - 32'd32, 64));
      repeat (3) void'(send(flows[copies++ % 2][p], top + 32'd1000, 64));
    end
    wait_ingress_empty(20000);
    drain(30000);

    for (int p = 0; p < PORTS; p++)
      if (model.port_tie_checks[p] - checks[p] < 12)
        fail($sformatf("port %0d: only %0d dequeues ahead of an equal deadline with a list of %0d",
                       p, model.port_tie_checks[p] - checks[p], depth));
  endtask

  // Number of handles that left one nanosecond after the one before them
  function automatic int one_ns_steps(int handles[$]);
    int steps;
    handles.sort() with (model.table_[item].out_cycle);
    steps = 0;
    for (int i = 1; i < handles.size(); i++)
      if (model.table_[handles[i - 1]].fate == FATE_EGRESS && model.table_[handles[i]].fate == FATE_EGRESS &&
          model.table_[handles[i]].deadline - model.table_[handles[i - 1]].deadline == 32'd1)
        steps++;
    return steps;
  endfunction

  // Each port is filled with keys two nanoseconds apart and then takes one
  // key between every two neighbours in the cache, and between neighbours at
  // ranks of the tail. The keys go in from the highest rank down, so each
  // lands between the two entries or nodes it was aimed at, exactly one
  // nanosecond from either.
  task automatic neighbour_deadlines(int depth);
    int unsigned keys[$];
    int unsigned held[PORTS][$];
    int ranks[$];
    int handles[PORTS][$];
    int unsigned top;
    int fewest;

    top = tod_time + 32'd30_000_000;
    fill_ports(port_flow, depth, top, 2);
    wait_listed(depth);

    // Walks start at the tail's front and take the skips of 16 nodes that
    // the renewal pass sets up. The wait covers the pass under way and one
    // whole pass at two cycles a node, so that a key one before a node 16,
    // 32, ... after the front meets a skip that points exactly at that node.
    if (depth > HEAD_DEPTH) wait_cycles(200 + 6 * (depth - HEAD_DEPTH));

    // Ranks from the highest down, where rank depth is one after the last key
    ranks.push_back(depth);
    for (int r = depth - 1; r >= 0; r--)
      if (r <= HEAD_DEPTH + 2 || r == depth - 1 || (r - HEAD_DEPTH) % SKIP_SPAN == 0) ranks.push_back(r);

    for (int p = 0; p < PORTS; p++) begin
      port_keys(p, keys);
      held[p] = keys;
    end
    foreach (ranks[i])
      for (int p = 0; p < PORTS; p++)
        void'(send(port_flow[p], ranks[i] < depth ? held[p][ranks[i]] - 32'd1 : held[p][depth - 1] + 32'd1, 64));

    // The last keys are let into the lists before the dequeues start, so
    // that none of them is passed while it is still on its way
    wait_ingress_empty(20000);
    wait_placed();
    for (int p = 0; p < PORTS; p++) handles[p] = model.live_q[p];
    drain(20000);

    // Neighbours one nanosecond apart in leaving order: every key sent has
    // one on each side, but the first and the last have one only
    fewest = 1 << 30;
    for (int p = 0; p < PORTS; p++) begin
      int pairs;
      pairs = one_ns_steps(handles[p]);
      if (pairs < 2 * ranks.size() - 2)
        fail($sformatf("port %0d: %0d dequeues one nanosecond after the one before with a list of %0d, expected %0d",
                       p, pairs, depth, 2 * ranks.size() - 2));
      if (pairs < fewest) fewest = pairs;
    end
    $display("neighbours: list of %0d, %0d keys one nanosecond off per port, at least %0d dequeues one nanosecond after the one before",
             depth, ranks.size(), fewest);
  endtask

  // A key one nanosecond before a run of equal keys deep in the tail. The
  // head cache sorts every node it takes from the tail, so a key that a walk
  // puts one node too far is set right on the way out. The run is longer
  // than the cache by more than a skip, so a walk that passes the run's
  // first node leaves the key behind nodes that must leave before it.
  localparam int RUN_LENGTH = HEAD_DEPTH + 2 * SKIP_SPAN + 3;

  task automatic neighbour_run();
    int handles[PORTS][$];
    int unsigned run_key;
    int fewest;

    run_key = tod_time + 32'd30_000_000;
    for (int k = 0; k < RUN_LENGTH; k++)
      for (int p = 0; p < PORTS; p++) void'(send(port_flow[p], run_key, 64));
    fill_ports(port_flow, HEAD_DEPTH + 3, run_key - 32'd2, 2);
    wait_listed(RUN_LENGTH + HEAD_DEPTH + 3);
    wait_cycles(200 + 6 * (RUN_LENGTH + 3));

    for (int p = 0; p < PORTS; p++) void'(send(port_flow[p], run_key - 32'd1, 64));
    wait_ingress_empty(20000);
    wait_placed();
    for (int p = 0; p < PORTS; p++) handles[p] = model.live_q[p];
    drain(20000);

    // the key leaves between the last key before the run and the run's first
    fewest = 1 << 30;
    for (int p = 0; p < PORTS; p++) begin
      int steps;
      steps = one_ns_steps(handles[p]);
      if (steps < 2)
        fail($sformatf("port %0d: key one nanosecond before a run of %0d equal keys in the tail did not leave between its neighbours",
                       p, RUN_LENGTH));
      if (steps < fewest) fewest = steps;
    end
    $display("neighbours: run of %0d equal keys in the tail, at least %0d dequeues one nanosecond after the one before",
             RUN_LENGTH, fewest);
  endtask

  // 9. R4 and the full-list cases

  // Port 0 is full and offered whatever ingress takes, on three flows, so
  // its descriptors are dropped for a full list. Ports 1 to 3 must still
  // keep every pair to its frame. The flood and the pairs are left running.
  localparam int FULL_FRAMES = 50;

  task automatic full_pairs(int flood[3], output int worst);
    int flows[PORTS];
    int mean;
    longint drops;
    flows = '{flood[0], -1, -1, -1};
    fill_ports(flows, 256, tod_time + 32'd500_000_000, 100);
    while (model.port_live(0) < 256) @(posedge clk);
    drops = model.full_drops;
    pair_sent = deq_accepts;
    for (int p = 1; p < PORTS; p++) begin
      pair_key[p] = tod_time + 32'd400_000_000;
      void'(send(port_flow[p], pair_key[p], 64));
      void'(send(port_flow[p], pair_key[p] + 1, 64));
      deq_mode[p] = DEQ_GRID;
      deq_period[p] = PAIR_CYCLES;
      deq_next[p] = cyc + 30 * p;
    end
    pair_run = 1;
    fork
      pair_feeder();
      begin
        while (pair_run) begin
          @(posedge clk);
          if (in_q.size() < 3) void'(send(flood[$urandom % 3], tod_time + 32'd300_000_000, 64));
        end
      end
    join_none
    wait_cycles(1500);
    pace_start(4'b1110);
    wait_cycles(FULL_FRAMES * PAIR_CYCLES);
    pace_stop();
    worst = 0;
    for (int p = 1; p < PORTS; p++) begin
      mean = pace_check("full, port 0 flooded", p);
      if (mean > worst) worst = mean;
    end
    $display("full: ports 1 to 3 at %0d cycles per pair, %0d full-list drops on port 0", worst, model.full_drops - drops);
    if (model.full_drops - drops < 20) fail("full: port 0 produced too few full-list drops");
  endtask

  task automatic test_full();
    int port0_flows[3];
    int worst;
    longint taken;
    longint start;
    watchdog_ns = 600000.0;
    bench_start();
    setup_port_flows(140);
    for (int i = 0; i < 3; i++) begin
      port0_flows[i] = 150 + i;
      configure_flow(port0_flows[i], 1, 0, 8191, 65535);
    end

    // 9b: expired heads wait for the drop path and never reach the MAC
    drop_hold_low = 1;
    for (int i = 0; i < 24; i++) void'(send(port_flow[1], tod_time + 32'd3000 + 32'(i), 64));
    for (int i = 0; i < 3; i++) void'(send(port_flow[1], tod_time + 32'd900000 + 32'(i), 64));
    wait_ingress_empty(2000);
    wait_cycles(600);
    deq_mode[1] = DEQ_ALWAYS;
    wait_cycles(1500);
    drop_hold_low = 0;
    drain(10000);

    // 9f: every port holds expired entries behind a stalled drop port; once
    // drops flow again each hop alternates between its own drops and those
    // from the east, so no port sends more than three in a row while a port
    // east of it still has drops
    drop_ports.delete();
    drop_record = 1;
    drop_hold_low = 1;
    for (int i = 0; i < 24; i++)
      for (int p = 0; p < PORTS; p++) void'(send(port_flow[p], 32'd12000 + 32'(i), 64, 1));
    wait_ingress_empty(5000);
    wait_cycles(2200);
    drop_ready_percent = 30;
    drop_hold_low = 0;
    start = cyc;
    while (drop_ports.size() < 24 * PORTS && cyc - start < 5000) @(posedge clk);
    drop_record = 0;
    drop_ready_percent = 100;
    if (drop_ports.size() != 24 * PORTS) fail($sformatf("9f: %0d of %0d expired entries dropped", drop_ports.size(), 24 * PORTS));
    for (int p = 0; p < PORTS - 1; p++) begin
      int run;
      int east_left;
      run = 0;
      east_left = 24 * (PORTS - 1 - p);
      foreach (drop_ports[i]) begin
        if (drop_ports[i] == p) begin
          run++;
          if (run > 3 && east_left > 0)
            fail($sformatf("9f: port %0d sent %0d drops in a row while ports east of it held %0d", p, run, east_left));
        end else if (drop_ports[i] > p) begin
          run = 0;
          east_left--;
        end
      end
    end
    drain(10000);

    // R4: port 0 full and flooded, the other ports at one pair a frame
    full_pairs(port0_flows, worst);
    $display("FIGURE full_cycles_per_pair %0d", worst);

    // 9a: drop_ready held low, ingress stops and nothing is lost
    drop_hold_low = 1;
    wait_cycles(600);
    taken = model.ingress_total;
    wait_cycles(2500);
    if (model.ingress_total != taken)
      fail($sformatf("%0d descriptors taken while drop_ready was held low with port 0 full", model.ingress_total - taken));
    drop_hold_low = 0;
    wait_cycles(500);
    pair_run = 0;
    wait_cycles(10);
    trim_ingress();
    finish_traffic(40000);

    // 9d: rst_n released close to a clk edge; every port must take four
    // descriptors without a dequeue. In RTL every synchroniser releases in the
    // same cycle, so a skew between partitions shows only on the netlist or
    // from a random start state.
    for (int i = 0; i < 5; i++) begin
      real offsets[5] = '{-0.3, -0.05, 0.0, 0.05, 0.3};
      core_reset_begin();
      #250.0;
      @(posedge clk);
      #(period_ns + offsets[i]);
      core_reset_end();
      set_deq(DEQ_OFF);
      apb_write(REG_CONTROL, 32'h1);
      setup_port_flows(140);
      for (int k = 0; k < 4; k++)
        for (int p = 0; p < PORTS; p++) void'(send(port_flow[p], tod_time + 32'd900000, 64));
      start = cyc;
      wait_ingress_empty(400);
      finish_traffic(5000);
    end

    // 9e: after those core resets the dispatcher again holds four credits
    // per port and no more: full ports with drop_ready low stop ingress and
    // lose no handle
    check_port_credits("9e");
  endtask

  // 10. R9 and R10: the window's edges, the wrap, a long idle flow, and
  // requests in the cycle the head expires

  task automatic test_time();
    int unsigned frozen;
    int unsigned deadlines[$];
    logic [31:0] data;
    int idle_flow;
    int handle;
    int unsigned expiry;
    longint crossing;
    int outcome_egress;
    int outcome_drop;
    watchdog_ns = 1.5e6;
    frozen = 32'hFFFF_F000;
    tod_set(frozen - 32'd100_000);
    bench_start();
    setup_port_flows(170);

    // window edges with the time of day held
    tod_rate(0);
    tod_set(frozen);
    wait_cycles(30);
    apb_expect(REG_TIME, frozen);
    deadlines = '{frozen - 1, frozen, frozen + 1, frozen + 32'h0FFF, frozen + 32'h1000, frozen + 32'h1001,
                  frozen + 32'h3FFF_FFFF, frozen + 32'h4000_0000, frozen + 32'h8000_0000, frozen - 32'h4000_0000,
                  frozen + 32'h2000_0000, frozen + 32'h1000};
    for (int p = 0; p < PORTS; p++)
      foreach (deadlines[i]) void'(send(port_flow[p], deadlines[(i + 5 * p) % deadlines.size()], 64 + i));
    wait_ingress_empty(2000);
    wait_cycles(300);
    drain(5000);
    tod_rate(6400);

    // a flow idle for longer than a wrap must have a full bucket again
    idle_flow = 171;
    configure_flow(idle_flow, 1, 1, 1, 64, 0);
    void'(send(idle_flow, tod_time + 32'd50_000, 64));
    wait_ingress_empty(1000);
    drain(2000);
    // 65,536 ns a cycle for 66,000 cycles: more than a wrap, with every bucket
    // visited by the scrub as long as it comes round within 65,536 cycles
    tod_rate(65_536_000);
    wait_cycles(66_000);
    tod_rate(6400);
    wait_cycles(200);
    // the scrub keeps every bucket's elapsed time below a wrap, so it is full
    model.tokens_low[idle_flow] = 64 * 1024;
    model.tokens_high[idle_flow] = 64 * 1024;
    model.last_low[idle_flow] = tod_time;
    model.last_high[idle_flow] = tod_time;
    handle = send(idle_flow, tod_time + 32'd50_000, 64);
    wait_ingress_empty(1000);
    drain(2000);
    if (model.table_[handle].fate != FATE_EGRESS) fail("a conforming frame after an idle longer than a wrap was policed");

    // A bucket last updated 100,000 ns ago (between 2^16 and 2^24 ns) gains
    // rate * elapsed, here about 100 bytes at 1 byte per 1024 ns: a 1000-byte
    // frame is policed and a 64-byte frame is admitted.
    begin
      int slow_flow;
      int unsigned last;
      int big_handle;
      int small_handle;
      slow_flow = 172;
      configure_flow(slow_flow, 1, 2, 1, 65535, 0);
      last = tod_time - 32'd100_000;
      apb_write(WIN_BUCKET + 14'(8 * slow_flow + 4), last);
      model.set_bucket(slow_flow, 0, last);
      big_handle = send(slow_flow, tod_time + 32'd50_000, 1000);
      small_handle = send(slow_flow, tod_time + 32'd50_000, 64);
      wait_ingress_empty(1000);
      drain(2000);
      if (model.table_[big_handle].fate != FATE_DROP) fail("slow flow: a 1000-byte frame with about 100 bytes of tokens was not policed");
      if (model.table_[small_handle].fate != FATE_EGRESS) fail("slow flow: a 64-byte frame with about 100 bytes of tokens was policed");
    end
    setup_port_flows(170);

    // R10: a request lands in each cycle around the head's expiry
    outcome_egress = 0;
    outcome_drop = 0;
    for (int offset = -6; offset <= 6; offset++) begin
      int heads[PORTS];
      expiry = tod_time + 32'd4000;
      for (int p = 0; p < PORTS; p++) begin
        heads[p] = send(port_flow[p], expiry + 32'(p), 64);
        void'(send(port_flow[p], expiry + 32'd5_000_000, 64));
        deq_mode[p] = DEQ_PACED;
        deq_period[p] = 1 << 30;
        deq_next[p] = longint'(1) << 40;
      end
      while (!time_after(tod_time, expiry)) @(posedge clk);
      crossing = cyc;
      for (int p = 0; p < PORTS; p++) deq_next[p] = crossing + p + 3 + offset;
      wait_cycles(60);
      for (int p = 0; p < PORTS; p++) begin
        if (model.table_[heads[p]].fate == FATE_EGRESS) outcome_egress++;
        else if (model.table_[heads[p]].fate == FATE_DROP) outcome_drop++;
        else fail($sformatf("R10: head of port %0d at offset %0d is still queued", p, offset));
      end
      drain(3000);
    end
    $display("R10: %0d heads left by egress and %0d by expiry", outcome_egress, outcome_drop);
    if (outcome_egress == 0 || outcome_drop == 0) fail("R10: the sweep did not reach both outcomes");
    finish_traffic();
  endtask

  // 11. R11: APB writes against read-modify-write updates of the same word

  task automatic test_rmw();
    int flow;
    int policed_flow;
    int kind;
    logic [31:0] value;
    longint write_start;
    longint write_end;
    longint taken_cycle;
    int handle;
    int outcome[3][2];
    watchdog_ns = 1.0e6;
    bench_start();
    setup_port_flows(180);
    flow = 190;
    policed_flow = 191;
    configure_flow(flow, 1, 2, 0, 65535, 65000 * 1024);
    configure_flow(policed_flow, 0, 2, 0, 65535);
    deq_mode[2] = DEQ_ALWAYS;
    foreach (outcome[k, m]) outcome[k][m] = 0;

    for (kind = 0; kind < 3; kind++)
      for (int offset = -60; offset <= 10; offset++) begin
        logic [13:0] address;
        logic [31:0] preset;
        logic [31:0] written;
        int length;
        length = 100;
        case (kind)
          0: begin address = WIN_ADMIT + 14'(8 * flow); preset = 1000; written = 0; end
          1: begin address = WIN_DROPS + 14'(4 * policed_flow); preset = 1000; written = 0; end
          default: begin address = WIN_BUCKET + 14'(8 * flow); preset = 64000 * 1024; written = 50000 * 1024; end
        endcase
        apb_write(address, preset);
        wait_cycles(20);
        fork
          begin
            @(posedge apb_psel);
            write_start = cyc;
            @(negedge apb_psel);
            write_end = cyc;
          end
          begin
            wait_cycles(60);
            apb_write(address, written);
          end
          begin
            wait_cycles(60 + offset);
            handle = send(kind == 1 ? policed_flow : flow, tod_time + 32'd1_000_000, length);
            while (!model.is_live(handle) && model.table_[handle].fate == FATE_NONE) @(posedge clk);
            taken_cycle = model.table_[handle].ingress_cycle;
          end
        join
        wait_cycles(60);
        apb_read(address, value);
        begin
          logic [31:0] before_value;
          logic [31:0] after_value;
          before_value = written;
          after_value = kind == 2 ? written - length * 1024 : written + 1;
          if (value == after_value) outcome[kind][1]++;
          else if (value == before_value) outcome[kind][0]++;
          else fail($sformatf("R11 kind %0d offset %0d: word reads %0d, expected %0d or %0d", kind, offset, value, before_value, after_value));
          if (taken_cycle > write_end && value != after_value)
            fail($sformatf("R11 kind %0d: update taken at cycle %0d after the write ended at %0d was lost", kind, taken_cycle, write_end));
          if (taken_cycle + 60 < write_start && value != before_value)
            fail($sformatf("R11 kind %0d: update taken at cycle %0d long before the write at %0d survived it", kind, taken_cycle, write_start));
        end
      end
    for (kind = 0; kind < 3; kind++)
      $display("R11 kind %0d: %0d writes landed after the update, %0d before", kind, outcome[kind][0], outcome[kind][1]);
    model.counters_valid[flow] = 0;
    model.counters_valid[policed_flow] = 0;
    model.tokens_low[flow] = 0;
    finish_traffic();
  endtask

  // 12. A burst to one port: three flows to port 0 and one to port 1

  // Port 0 is offered three minimum frames a frame time and port 1 one, and
  // each asks once a frame. Port 1 is offered its rate, so every one of its
  // pairs must keep to its frame, whatever port 0 does.
  localparam int BURST_FRAMES = 40;

  task automatic burst_pairs(int flood[3], output int worst, output int per_enqueue);
    int flows[PORTS];
    longint first;
    longint count;
    longint start;
    int unsigned key0;
    int unsigned key1;
    flows = '{flood[0], port_flow[1], -1, -1};
    fill_ports(flows, 170, tod_time + 32'd500_000_000, 100);
    while (model.port_live(0) < 170) @(posedge clk);
    apb_expect(REG_STATUS, 32'h00C, 32'h00F);
    key0 = tod_time + 32'd500_000_000;
    key1 = key0;
    start = cyc;
    deq_mode[0] = DEQ_GRID;
    deq_period[0] = PAIR_CYCLES;
    deq_next[0] = start;
    deq_mode[1] = DEQ_GRID;
    deq_period[1] = PAIR_CYCLES;
    deq_next[1] = start + 50;
    pace_start(4'b0010);
    for (int slot = 0; slot < BURST_FRAMES; slot++) begin
      key0 += 300;
      key1 += 100;
      void'(send(flood[0], key0, 64, 0, start + PAIR_CYCLES * slot));
      pace_enq_due[1].push_back(start + PAIR_CYCLES * slot + 17);
      pace_enq_handle[1].push_back(send(port_flow[1], key1, 64, 0, start + PAIR_CYCLES * slot + 17));
      void'(send(flood[1], key0 + 100, 64, 0, start + PAIR_CYCLES * slot + 35));
      void'(send(flood[2], key0 + 200, 64, 0, start + PAIR_CYCLES * slot + 70));
    end
    count = ingress_port_count[1];
    while (ingress_port_count[1] == count) @(negedge clk);
    first = cyc;

    // The dequeues of port 1 are watched for as many frames as it is offered
    while (pace_deq_due[1].size() < BURST_FRAMES && cyc - start < 100000) @(posedge clk);
    pace_watch = '0;
    while (in_q.size() > 0 && cyc - start < 100000) @(posedge clk);
    pace_stop();
    count = ingress_port_count[1] - count;
    $display("burst: port 1 took %0d enqueues from cycle %0d to %0d, port 0 holds %0d", count, first, ingress_port_last[1],
             model.port_live(0));
    per_enqueue = int'((ingress_port_last[1] - first + count - 2) / (count - 1));
    $display("burst: port 1 at %0d cycles an enqueue", per_enqueue);
    worst = pace_check("burst to port 0", 1);
    set_deq(DEQ_OFF);
  endtask

  task automatic test_burst();
    int flood[3];
    int worst;
    int per_enqueue;
    watchdog_ns = 300000.0;
    bench_start();
    setup_port_flows(210);
    for (int i = 0; i < 3; i++) begin
      flood[i] = 220 + i;
      configure_flow(flood[i], 1, 0, 8191, 65535);
    end
    burst_pairs(flood, worst, per_enqueue);
    $display("FIGURE port1_cycles_per_enqueue %0d", per_enqueue);
    $display("FIGURE burst_cycles_per_pair %0d", worst);
    finish_traffic(60000);
    for (int p = 0; p < PORTS; p++) begin
      expiry_flow[p] = 230 + p;
      configure_flow(expiry_flow[p], 1, p, 8191, 65535);
    end
    append_behind_read();
  endtask

  // An append while the only pending node is read

  // Every port's cache is full and its tail holds nodes 1000 apart, with a
  // wide gap of deadlines between the cache's last entry and the tail's
  // front. Each trial sends a key (a) that walks APPEND_WALK link steps into
  // the tail, then a key for the gap (x), which waits in the pending list
  // during the walk, and a second gap key (y) a swept number of cycles later.
  // Policing takes the keys about 14 cycles apart, so the walk must be long
  // for x to wait at all. Both gap keys go in ahead of the front, so
  // x's link word is rewritten by the boundary right after x is read from
  // the pending list. At one of the sweep's offsets y is appended while x is
  // read. A write of y into x's next field would then land after that
  // rewrite and link the tail into y, which the drain shows as lost or
  // repeated handles.
  //
  // The ports take each offset in turn. A port's a is offered APPEND_CLEAR
  // cycles after the previous port's y was taken, and a port starts its
  // next trial no sooner than APPEND_SETTLE cycles after its last. The
  // sweep starts at APPEND_FIRST, because x holds the dispatcher for about
  // 14 cycles, so y reaches the port at the same time for every offset
  // below that. The first trial checks this on each port.
  //
  // A last trial per port sends a key (e) in place of x that is earlier
  // than the whole cache, on a second flow, and expires soon after it is
  // placed. e is read from the pending list like x, so its flow must come
  // from the pending word, and the flow is seen at the drop counters once e
  // is evicted.
  localparam int APPEND_TAIL = 20;
  localparam int APPEND_WALK = 12;
  localparam int APPEND_FIRST = 12;
  localparam int APPEND_OFFSETS = 40;
  localparam int APPEND_SETTLE = 100;
  localparam int APPEND_CLEAR = 16;
  localparam int APPEND_EXPIRY_NS = 3000;

  int expiry_flow[PORTS];

  task automatic append_behind_read();
    int unsigned top;
    int unsigned front;
    int unsigned step;
    int walker;
    int first_gap;
    int second_gap;
    int expiring[PORTS];
    longint settled[PORTS];
    longint x_after[PORTS][2];
    longint y_after[PORTS][2];
    longint spacing;
    longint at;
    longint drops;
    top = tod_time + 32'd500_000_000;
    step = 1000;
    drops = model.full_drops;

    // Tails first, then full caches far ahead of them, each by spills
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < APPEND_TAIL; k++) void'(send(port_flow[p], top - 32'(k) * step, 64));
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < HEAD_DEPTH; k++) void'(send(port_flow[p], top - 32'd10_000_000 - 32'(k) * step, 64));
    wait_ingress_empty(20000);
    for (int p = 0; p < PORTS; p++)
      while (model.port_live(p) < APPEND_TAIL + HEAD_DEPTH) @(posedge clk);
    wait_cycles(APPEND_SETTLE);

    // Sweep of y's offset behind x. The gap keys of earlier trials sit
    // 1000 apart ahead of the fill's tail, so a always has the same number
    // of nodes before it, and their skip words point beyond it.
    front = top - 32'(APPEND_TAIL - 1) * step;
    for (int p = 0; p < PORTS; p++) begin
      settled[p] = cyc;
      x_after[p] = '{-1, -1};
      y_after[p] = '{-1, -1};
    end
    for (int offset = APPEND_FIRST; offset < APPEND_OFFSETS; offset++) begin
      for (int p = 0; p < PORTS; p++) begin
        while (cyc < settled[p]) @(posedge clk);
        at = cyc + 2;
        walker = send(port_flow[p], front + 32'(APPEND_WALK) * step + step / 2, 64, 0, at);
        first_gap = send(port_flow[p], front - step, 64, 0, at + 1);
        second_gap = send(port_flow[p], front - 2 * step, 64, 0, at + 2 + offset);
        wait_ingress_empty(2000);
        settled[p] = cyc + APPEND_SETTLE;

        // Spacing at the pins
        spacing = model.table_[first_gap].ingress_cycle - model.table_[walker].ingress_cycle;
        if (x_after[p][0] < 0 || spacing < x_after[p][0]) x_after[p][0] = spacing;
        if (spacing > x_after[p][1]) x_after[p][1] = spacing;
        spacing = model.table_[second_gap].ingress_cycle - model.table_[first_gap].ingress_cycle;
        if (offset == APPEND_FIRST && spacing <= offset)
          fail($sformatf("append behind read: port %0d took y %0d cycles after x at the first offset, %0d", p, spacing, offset));
        if (y_after[p][0] < 0 || spacing < y_after[p][0]) y_after[p][0] = spacing;
        if (spacing > y_after[p][1]) y_after[p][1] = spacing;
        wait_cycles(APPEND_CLEAR);
      end
      front -= 2 * step;
    end
    for (int p = 0; p < PORTS; p++)
      $display("append behind read: port %0d took x %0d to %0d cycles after a, and y %0d to %0d cycles after x",
               p, x_after[p][0], x_after[p][1], y_after[p][0], y_after[p][1]);

    // Expiry trial, with e on its port's second flow and a deadline taken
    // from the time it is offered. e must reach the pins no later after a
    // than the port's latest x did, so that a is still walking.
    for (int p = 0; p < PORTS; p++) begin
      while (cyc < settled[p]) @(posedge clk);
      at = cyc + 2;
      walker = send(port_flow[p], front + 32'(APPEND_WALK) * step + step / 2, 64, 0, at);
      expiring[p] = send(expiry_flow[p], APPEND_EXPIRY_NS, 64, 1, at + 1);
      wait_ingress_empty(2000);
      spacing = model.table_[expiring[p]].ingress_cycle - model.table_[walker].ingress_cycle;
      if (spacing > x_after[p][1])
        fail($sformatf("append behind read, expiry trial: port %0d took e %0d cycles after a, x at most %0d", p, spacing, x_after[p][1]));
      wait_cycles(APPEND_CLEAR);
    end
    at = cyc;
    for (int p = 0; p < PORTS; p++)
      while (model.is_live(expiring[p]) && cyc - at < 3000) @(posedge clk);
    for (int p = 0; p < PORTS; p++)
      if (model.is_live(expiring[p])) fail($sformatf("append behind read: port %0d still holds its key due to expire", p));

    for (int p = 0; p < PORTS; p++) begin
      at = cyc;
      while (model.port_live(p) < APPEND_TAIL + HEAD_DEPTH + 3 * (APPEND_OFFSETS - APPEND_FIRST) + 1 && cyc - at < 5000)
        @(posedge clk);
      $display("append behind read: port %0d holds %0d after %0d trials", p, model.port_live(p), APPEND_OFFSETS - APPEND_FIRST + 1);
    end
    if (model.full_drops != drops) fail($sformatf("append behind read: %0d full-list or backlog drops", model.full_drops - drops));
    finish_traffic(60000);
  endtask

  // Skip renewal with inserts walking back to back, at the end of the
  // throughput run

  // Port 0's list is held almost full and takes keys later than all it
  // holds. Each key leaves a node with span 0 at the tail's end, so every
  // walk takes one link step more than the one before, until the renewal
  // pass comes round the end and the walks fall back to the skip steps. From
  // one fall to the next is one pass, which takes under 800 cycles even for a
  // full tail, so two falls are never further apart than that and the walk
  // that shows the second one.
  //
  // A credit comes back at accept, before the walk, so the walks are timed
  // at egress instead. Each late key is followed by a marker earlier than
  // everything queued. The marker is placed right after the key's walk and
  // is taken as soon as it is in the cache, so from one marker's request to
  // the next is one walk and one cache insert. A second request for each
  // pair takes the front node, which keeps the list's length.
  localparam int RENEWAL_PAIRS = 60;
  localparam int RENEWAL_AHEAD = 3;
  localparam int RENEWAL_LIST = LIST_MAX - 2 * RENEWAL_AHEAD - 2;
  localparam int RENEWAL_START = RENEWAL_AHEAD;
  localparam int RENEWAL_SETTLE = 10;
  localparam int RENEWAL_PASS_CYCLES = 800;
  localparam int RENEWAL_FALL = 8;
  // A key needs this long from the pins to the partition's accept stage
  // (Uelzen-DQM interface, Ordering within a port)
  localparam int RENEWAL_LEAD = 40;

  // One request on port 0
  task automatic renewal_take(output int handle, output longint accepted);
    longint count;
    count = deq_accepts[0];
    deq_mode[0] = DEQ_ALWAYS;
    while (deq_accepts[0] == count) @(posedge clk);
    deq_mode[0] = DEQ_OFF;
    accepted = deq_last[0];
    while (model.request_pending[0]) @(posedge clk);
    handle = int'(eg_hold[0][31:16]);
  endtask

  task automatic renewal_walks();
    int late[RENEWAL_PAIRS];
    int marker[RENEWAL_PAIRS];
    longint out[RENEWAL_PAIRS];
    int unsigned key;
    int handle;
    int misses;
    int falls;
    bit found;
    bit ready_before;
    bit broken;
    longint accepted;
    longint settled;
    longint step;
    longint slack;
    longint longest;
    longint shortest;
    longint peak;
    longint mark;
    longint widest;
    longint limit;
    longint drops;

    // Almost full list, built by spills alone
    drops = model.full_drops;
    key = tod_time + 32'd500_000_000;
    for (int k = 0; k < RENEWAL_LIST; k++) void'(send(port_flow[0], key - 32'(100 * k), 64));
    wait_ingress_empty(20000);
    while (model.port_live(0) < RENEWAL_LIST) @(posedge clk);
    wait_cycles(600 + $urandom % 1000);

    // The passes that start from here on run under the markers' load
    $display("renewal: markers from cycle %0d", cyc);

    // Pairs go out three ahead of the marker awaited, so the next late key
    // is already pending when a marker is placed, even after a short walk.
    // With the pending ones the partition then holds at most RENEWAL_LIST
    // plus two a pair, two nodes short of full.
    deq_min_live[0] = 0;
    deq_mode[0] = DEQ_OFF;
    for (int k = 0; k < RENEWAL_AHEAD; k++) begin
      late[k] = send(port_flow[0], key + 32'(1000 * (k + 1)), 64);
      marker[k] = send(port_flow[0], 32'd1_000_000, 64, 1);
    end
    misses = 0;
    broken = 0;
    settled = cyc + RENEWAL_SETTLE;
    for (int k = 0; k < RENEWAL_PAIRS && !broken; k++) begin
      // deq_ready is low in the cycle of a cache insert. Once our own
      // dequeues and their refills are over, the only insert is the marker's,
      // so its request is raised on that fall.
      found = 0;
      while (!found && !broken) begin
        ready_before = 1;
        forever begin
          @(negedge clk);
          if (cyc >= settled && ready_before && !deq_ready[0]) break;
          ready_before = deq_ready[0];
          if (cyc - settled > 2000) begin
            fail($sformatf("renewal: marker %0d not placed within 2000 cycles", k));
            broken = 1;
            break;
          end
        end
        if (broken) break;
        renewal_take(handle, accepted);
        if (handle == marker[k]) begin
          found = 1;
          out[k] = accepted;
        end else begin
          misses++;
          settled = cyc + RENEWAL_SETTLE;
          if (misses > 4) broken = 1;
        end
      end
      if (broken) break;

      // The front node, while the next late key still walks
      renewal_take(handle, accepted);
      if (k + 1 < RENEWAL_PAIRS && handle == marker[k + 1]) begin
        fail($sformatf("renewal: the request for a front node took marker %0d", k + 1));
        broken = 1;
      end
      settled = cyc + RENEWAL_SETTLE;

      if (k + RENEWAL_AHEAD < RENEWAL_PAIRS) begin
        late[k + RENEWAL_AHEAD] = send(port_flow[0], key + 32'(1000 * (k + RENEWAL_AHEAD + 1)), 64);
        marker[k + RENEWAL_AHEAD] = send(port_flow[0], 32'd1_000_000, 64, 1);
      end
    end
    deq_mode[0] = DEQ_OFF;

    if (misses > 0) fail($sformatf("renewal: %0d requests raised for a marker took a front node", misses));
    if (broken) begin
      finish_traffic();
      return;
    end

    // Each late key must be at the pins well before the marker ahead of it
    // leaves, or a step times the ingress rather than the walk
    longest = 0;
    shortest = 1 << 30;
    slack = 1 << 30;
    for (int k = RENEWAL_START; k < RENEWAL_PAIRS; k++) begin
      step = out[k] - out[k - 1];
      if (step > longest) longest = step;
      if (step < shortest) shortest = step;
      if (out[k - 1] - model.table_[late[k]].ingress_cycle < slack)
        slack = out[k - 1] - model.table_[late[k]].ingress_cycle;
    end
    limit = RENEWAL_PASS_CYCLES + longest;

    // Falls: a walk at least four link steps shorter than the longest since
    // the fall before
    mark = out[RENEWAL_START - 1];
    peak = 0;
    widest = 0;
    falls = 0;
    for (int k = RENEWAL_START; k < RENEWAL_PAIRS; k++) begin
      step = out[k] - out[k - 1];
      if (peak - step >= RENEWAL_FALL) begin
        if (out[k] - mark > widest) widest = out[k] - mark;
        mark = out[k];
        peak = step;
        falls++;
      end else if (step > peak) begin
        peak = step;
      end
    end
    if (out[RENEWAL_PAIRS - 1] - mark > widest) widest = out[RENEWAL_PAIRS - 1] - mark;

    $display("renewal: inserts took %0d to %0d cycles, %0d falls in %0d cycles, at most %0d cycles between two, limit %0d, keys at the pins %0d cycles ahead",
             shortest, longest, falls, out[RENEWAL_PAIRS - 1] - out[RENEWAL_START - 1], widest, limit, slack);

    // Two limits of timed inserts, so that a pass too slow for the limit
    // cannot fall once in the middle and leave less than a limit each side
    if (out[RENEWAL_PAIRS - 1] - out[RENEWAL_START - 1] < 2 * limit)
      fail($sformatf("renewal: only %0d cycles of inserts were timed, %0d needed", out[RENEWAL_PAIRS - 1] - out[RENEWAL_START - 1], 2 * limit));
    if (slack < RENEWAL_LEAD)
      fail($sformatf("renewal: a late key reached the pins %0d cycles before the marker ahead of it left, too late to be timed", slack));
    if (widest > limit)
      fail($sformatf("renewal: %0d cycles of walks without a pass of the renewal, limit %0d", widest, limit));
    if (model.full_drops != drops) fail($sformatf("renewal: %0d full-list or backlog drops", model.full_drops - drops));
    finish_traffic();
  endtask

  // 13. One port offered a descriptor every 13 cycles (design review P5)

  // Port 0 is offered one key every OFFER_CYCLES, the dispatcher's fastest
  // pace to one port, on four flows in turn so that no bucket is updated
  // back to back. The MAC asks once a frame. The pending list then grows by
  // about seven a frame until the backlog limit, and every descriptor after
  // that is dropped unless a placement has just freed a place. The list
  // starts WALK13_LIST long, so that the list and the full backlog together
  // stay short of 256 nodes and no drop is a full-list drop. Placements
  // outpace a request a frame once the backlog is full, so the MAC also asks
  // whenever the port holds more than WALK13_LIST + PENDING_LIMIT. Each key
  // lands at a random rank in the back of the tail, behind the cache and
  // whatever may still be pending, so every placement walks.
  //
  // The walker probe times each walk. The plan allows ten placements to
  // lengthen a span before the renewal pass comes round under this load,
  // so the bound has WALK13_SPAN_STEPS link steps where the rate runs have
  // 24 (82 cycles at HEAD_DEPTH 16).
  //
  // A second probe marks the end of each placement. Placements follow the
  // admission order, so the k-th one is the k-th descriptor taken at the
  // pins that did not come back on the drop chain, which gives its time
  // from admission to the list. Every WALK13_MARK_EVERY-th key is a marker
  // earlier than the whole list, which leaves by the next request once
  // placed, so the model's order check sees a late placement at the pins.
  // The rounds are separated by a drain of the backlog, so each round
  // starts from an empty pending list.
  localparam int OFFER_CYCLES = 13;
  localparam int WALK13_FLOWS = 4;
  localparam int WALK13_LIST = LIST_MAX - PENDING_LIMIT - 8;
  localparam int WALK13_ROUNDS = 4;
  localparam int WALK13_OFFER = 8000;
  localparam int WALK13_MARK_EVERY = 32;
  localparam int WALK13_MARK_LEAD = 200_000;
  localparam int WALK13_SPACING = 1000;
  localparam int WALK13_SPAN_STEPS = 26;
  localparam int WALK13_BOUND = 2 * ((LIST_MAX - HEAD_DEPTH) / SKIP_SPAN + WALK13_SPAN_STEPS);
  localparam int WALK13_HISTORY = 1 << 17;

  logic [8:0] pending_probe;
  logic place_probe;
  logic decide_probe;
  logic [1:0] decide_kind_probe;

`ifndef DQM_BENCH_PROBES
  assign pending_probe = '0;
  assign place_probe = 1'b0;
  assign decide_probe = 1'b0;
  assign decide_kind_probe = '0;
`endif

  bit walk13_watch = 0;
  longint walk13_start;
  longint walk13_placed[$];
  int walk13_decided[3];
  int walk13_pending_most;
  bit walk13_at_limit[WALK13_HISTORY];

  always @(negedge clk)
    if (walk13_watch && rst_n === 1'b1 && cyc - walk13_start < WALK13_HISTORY) begin
      if (place_probe === 1'b1) walk13_placed.push_back(cyc);
      if (decide_probe === 1'b1 && decide_kind_probe < 3) walk13_decided[decide_kind_probe]++;
      if (int'(pending_probe) > walk13_pending_most) walk13_pending_most = int'(pending_probe);
      walk13_at_limit[cyc - walk13_start] = int'(pending_probe) >= PENDING_LIMIT;
    end

  // A key at a random rank up to the tail's end, behind the cache, every
  // key that may still be pending and the heads that may leave before it is
  // placed, about one for each placement ahead of it
  function automatic int unsigned walk13_key();
    int unsigned keys[$];
    int ahead;
    int first;
    int rank;
    int unsigned gap;
    port_keys(0, keys);
    ahead = int'(pending_probe) + 8;
    first = HEAD_DEPTH + 24 + 2 * ahead;
    if (keys.size() == 0) return tod_time + 32'd500_000_000;
    if (keys.size() <= first) return keys[$] + 32'(WALK13_SPACING);
    rank = first + int'($urandom % (keys.size() - first));
    gap = rank + 1 < keys.size() ? keys[rank + 1] - keys[rank] : 32'(WALK13_SPACING);
    return keys[rank] + (gap > 1 ? 32'($urandom % gap) : 32'd0);
  endfunction

  task automatic walk13_offer(longint cycles, int flows[WALK13_FLOWS], ref int offered[$], ref int markers[$]);
    longint start;
    int count;
    int flow;
    start = cyc + 4;
    count = 0;
    for (longint at = start; at < start + cycles; at += OFFER_CYCLES) begin
      while (cyc < at - 2) @(posedge clk);
      flow = flows[count % WALK13_FLOWS];
      if (count % WALK13_MARK_EVERY == WALK13_MARK_EVERY - 1) begin
        offered.push_back(send(flow, WALK13_MARK_LEAD, 64, 1, at));
        markers.push_back(offered[$]);
      end else begin
        offered.push_back(send(flow, walk13_key(), 64, 0, at));
      end
      count++;
    end
    wait_ingress_empty(2000);
  endtask

  task automatic test_walk13();
    int flows[PORTS];
    int walk_flows[WALK13_FLOWS];
    int offered[$];
    int markers[$];
    int placed[$];
    bit is_marker[int];
    int drops;
    int keys_placed;
    int markers_placed;
    int late;
    int first_late;
    int early_drops;
    int first_early;
    longint longest;
    longint longest_at;
    longint least_slack;
    longint previous;
    longint start;
    real pace;

    watchdog_ns = 800000.0;
    bench_start();
    if (!PROBES) begin
      fail("walk13: the run needs the bench's probes");
      return;
    end
    setup_port_flows(60);
    for (int i = 0; i < WALK13_FLOWS; i++) begin
      walk_flows[i] = 70 + i;
      configure_flow(walk_flows[i], 1, 0, 8191, 65535);
    end

    // List of WALK13_LIST nodes by spills, then a few renewal passes
    flows = '{walk_flows[0], -1, -1, -1};
    fill_ports(flows, WALK13_LIST, tod_time + 32'd500_000_000, WALK13_SPACING);
    while (model.port_live(0) < WALK13_LIST) @(posedge clk);
    wait_cycles(2500);
    if (pending_probe != 0) fail($sformatf("walk13: %0d descriptors pending after the fill", pending_probe));

    clear_walks();
    walk13_placed.delete();
    walk13_pending_most = 0;
    walk13_decided = '{default: 0};
    walk13_at_limit = '{default: 0};
    walk13_start = cyc;
    walk13_watch = 1;
    deq_mode[0] = DEQ_GRID;
    deq_period[0] = PAIR_CYCLES;
    deq_next[0] = cyc + 10;
    fork
      while (walk13_watch) begin
        @(posedge clk);
        if (deq_mode[0] == DEQ_GRID && model.port_live(0) > WALK13_LIST + PENDING_LIMIT && deq_next[0] > cyc) deq_next[0] = cyc;
      end
    join_none

    for (int round = 0; round < WALK13_ROUNDS; round++) begin
      int taken;
      longint first_cycle;
      taken = offered.size();
      walk13_offer(WALK13_OFFER, walk_flows, offered, markers);
      first_cycle = model.table_[offered[taken]].ingress_cycle;
      pace = real'(model.table_[offered[$]].ingress_cycle - first_cycle) / (offered.size() - taken - 1);
      $display("walk13: round %0d, %0d keys taken from cycle %0d, %0.2f cycles apart, list %0d, %0d pending at the end",
               round, offered.size() - taken, first_cycle, pace, model.port_live(0), pending_probe);
      // The scrub and the credits' return slow the dispatcher a little
      if (pace > OFFER_CYCLES + 3.0)
        fail($sformatf("walk13: round %0d took a key every %0.2f cycles, not every %0d", round, pace, OFFER_CYCLES));

      // Backlog drained at the rate, then the list brought back to its start
      start = cyc;
      while (pending_probe != 0 || drop_valid) begin
        @(posedge clk);
        if (cyc - start > PENDING_LIMIT * PLACE_EACH + 2000) begin
          fail($sformatf("walk13: %0d still pending %0d cycles after the offers", pending_probe, cyc - start));
          break;
        end
      end
      wait_cycles(200);
      deq_min_live[0] = WALK13_LIST + 1;
      deq_mode[0] = DEQ_ALWAYS;
      while (model.port_live(0) > WALK13_LIST || model.request_pending[0] || eg_valid[0]) @(posedge clk);
      deq_min_live[0] = 0;
      deq_mode[0] = DEQ_GRID;
      deq_next[0] = cyc + PAIR_CYCLES;
      wait_cycles(PAIR_CYCLES);
    end
    walk13_watch = 0;
    deq_mode[0] = DEQ_OFF;
    wait_cycles(20);

    // Placements in admission order
    foreach (markers[i]) is_marker[markers[i]] = 1;
    drops = 0;
    keys_placed = 0;
    markers_placed = 0;
    early_drops = 0;
    first_early = -1;
    foreach (offered[i]) begin
      int handle;
      handle = offered[i];
      if (model.table_[handle].fate == FATE_DROP) begin
        longint at;
        bit seen;
        drops++;
        seen = 0;
        for (at = model.table_[handle].ingress_cycle; at <= model.table_[handle].ingress_cycle + PLACE_FIRST - PLACE_EACH; at++)
          if (at - walk13_start < WALK13_HISTORY && walk13_at_limit[at - walk13_start]) seen = 1;
        if (!seen) begin
          if (early_drops == 0) first_early = handle;
          early_drops++;
        end
      end else begin
        placed.push_back(handle);
        if (is_marker.exists(handle)) markers_placed++;
        else keys_placed++;
      end
    end
    $display("walk13: %0d taken, %0d placed (%0d markers), %0d dropped, %0d placements seen (%0d into the cache, %0d ahead of the front, %0d by a walk), %0d walks timed, at most %0d pending",
             offered.size(), placed.size(), markers_placed, drops, walk13_placed.size(), walk13_decided[0], walk13_decided[1],
             walk13_decided[2], walk_count[0], walk13_pending_most);
    if (placed.size() != walk13_placed.size())
      fail($sformatf("walk13: %0d descriptors not dropped but %0d placements seen", placed.size(), walk13_placed.size()));
    if (walk13_decided[2] != keys_placed || walk_count[0] != keys_placed)
      fail($sformatf("walk13: %0d keys placed, %0d of them by a walk, and %0d walks timed", keys_placed, walk13_decided[2], walk_count[0]));

    // Each placement within the model's rule, and its own time
    late = 0;
    first_late = -1;
    longest = 0;
    longest_at = 0;
    least_slack = 1 << 30;
    previous = -(1 << 30);
    for (int k = 0; k < placed.size() && k < walk13_placed.size(); k++) begin
      longint taken;
      longint own;
      taken = model.table_[placed[k]].ingress_cycle;
      if (walk13_placed[k] > model.table_[placed[k]].listed_cycle) begin
        if (late == 0) first_late = k;
        late++;
      end
      if (model.table_[placed[k]].listed_cycle - walk13_placed[k] < least_slack)
        least_slack = model.table_[placed[k]].listed_cycle - walk13_placed[k];
      own = walk13_placed[k] - (taken + PLACE_FIRST - PLACE_EACH > previous ? taken + PLACE_FIRST - PLACE_EACH : previous);
      if (own > longest) begin
        longest = own;
        longest_at = walk13_placed[k];
      end
      previous = walk13_placed[k];
    end
    $display("walk13: longest placement %0d cycles at cycle %0d, least slack to the model's rule %0d cycles", longest, longest_at, least_slack);
    $display("FIGURE walk13_walk_bound_cycles %0d", WALK13_BOUND);
    $display("FIGURE longest_walk_cycles_port0 %0d", walk_longest[0]);
    $display("FIGURE longest_placement_cycles %0d", longest);
    $display("FIGURE backlog_drops %0d", drops);

    if (walk_longest[0] > WALK13_BOUND)
      fail($sformatf("walk: port 0 walked %0d cycles at cycle %0d, over the bound of %0d, in %0d walks timed",
                     walk_longest[0], walk_longest_cycle[0], WALK13_BOUND, walk_count[0]));
    if (late > 0)
      fail($sformatf("placement: %0d descriptors placed after the model's rule, first handle %0d taken at cycle %0d, placed at %0d, due by %0d",
                     late, placed[first_late], model.table_[placed[first_late]].ingress_cycle, walk13_placed[first_late],
                     model.table_[placed[first_late]].listed_cycle));
    if (longest > PLACE_EACH)
      fail($sformatf("placement: one took %0d cycles at cycle %0d, limit %0d", longest, longest_at, PLACE_EACH));
    if (walk13_pending_most != PENDING_LIMIT)
      fail($sformatf("backlog: at most %0d descriptors pending, expected the limit of %0d", walk13_pending_most, PENDING_LIMIT));
    if (drops == 0) fail("backlog: no descriptor was dropped");
    if (early_drops > 0)
      fail($sformatf("backlog: %0d descriptors dropped with fewer than %0d pending, first handle %0d taken at cycle %0d",
                     early_drops, PENDING_LIMIT, first_early, model.table_[first_early].ingress_cycle));
    if (model.full_drops != drops)
      fail($sformatf("walk13: %0d drops of queued descriptors, %0d of them offered here", model.full_drops, drops));
    finish_traffic(60000);
  endtask

  // Placement bound of every descriptor
  // The model keeps, for each admitted descriptor, the last request that
  // returned a later deadline after the descriptor was due in its list. Its
  // lateness is counted to that request, so it is the least by which the
  // descriptor missed its bound.
  int late_placements = 0;
  longint worst_placement_lateness = 0;

  function automatic void check_placement(string phase, longint since);
    int count[PORTS];
    longint worst[PORTS];
    int worst_handle[PORTS];
    int shown;
    count = '{default: 0};
    worst = '{default: -1};
    shown = 0;
    for (int h = 1; h < 65536; h++) begin
      longint lateness;
      int port;
      if (model.table_[h].fate == FATE_NONE || model.table_[h].ingress_cycle < since ||
          model.table_[h].passed_cycle < 0) continue;
      port = model.table_[h].port;
      lateness = model.table_[h].passed_cycle - model.table_[h].listed_cycle;
      count[port]++;
      if (lateness > worst[port]) begin
        worst[port] = lateness;
        worst_handle[port] = h;
      end
      if (lateness > worst_placement_lateness) worst_placement_lateness = lateness;
      late_placements++;
      if (shown < 12)
        $display("%s: port %0d, handle %0d (deadline 0x%08h) taken at cycle %0d, due in the list by %0d, passed by handle %0d (deadline 0x%08h) at the request of cycle %0d, %0d cycles past its bound, %s at cycle %0d",
                 phase, port, h, model.table_[h].deadline, model.table_[h].ingress_cycle, model.table_[h].listed_cycle,
                 model.table_[h].passed_by, model.table_[model.table_[h].passed_by].deadline, model.table_[h].passed_cycle,
                 model.table_[h].passed_cycle - model.table_[h].listed_cycle,
                 model.table_[h].fate == FATE_DROP ? "dropped" : "returned", model.table_[h].out_cycle);
      shown++;

      // Placed by its bound it would have left before the later deadline.
      // The dispatcher may then police it for its deadline, so its admit
      // count is left open, as for an unsure descriptor, to report it once.
      if (model.table_[h].fate == FATE_DROP) begin
        int flow;
        fail($sformatf("placement: port %0d, handle %0d taken at cycle %0d and due in the list by %0d was dropped at cycle %0d, after the request of cycle %0d returned a later deadline instead",
                       port, h, model.table_[h].ingress_cycle, model.table_[h].listed_cycle,
                       model.table_[h].out_cycle, model.table_[h].passed_cycle));
        flow = model.table_[h].flow;
        if (model.table_[h].kind == CLASS_ADMIT && model.admit_frames[flow] > 0) begin
          model.admit_frames[flow]--;
          model.admit_bytes[flow] -= model.table_[h].length;
          model.unsure_dropped[flow]++;
          model.unsure_bytes[flow] += model.table_[h].length;
        end
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      int h;
      if (count[p] == 0) continue;
      h = worst_handle[p];
      fail($sformatf("placement: %s, port %0d, %0d descriptors passed by a later deadline after their bound, worst %0d cycles: handle %0d taken at cycle %0d, due by %0d, passed by handle %0d at the request of cycle %0d",
                     phase, p, count[p], worst[p], h, model.table_[h].ingress_cycle, model.table_[h].listed_cycle,
                     model.table_[h].passed_by, model.table_[h].passed_cycle));
    end
    $display("%s: %0d descriptors passed after their bound on ports 0 to 3: %0d %0d %0d %0d", phase,
             count.sum(), count[0], count[1], count[2], count[3]);
  endfunction

  function automatic void report_placement();
    $display("FIGURE late_placements %0d", late_placements);
    $display("FIGURE worst_placement_lateness %0d", worst_placement_lateness);
  endfunction

  // One request on a port, answered before this returns
  task automatic request_once(int port);
    longint accepts;
    longint start;
    accepts = deq_accepts[port];
    start = cyc;
    deq_mode[port] = DEQ_ALWAYS;
    while (deq_accepts[port] == accepts && cyc - start < 400) @(posedge clk);
    deq_mode[port] = DEQ_OFF;
    if (deq_accepts[port] == accepts)
      fail($sformatf("placement: port %0d took no request in 400 cycles with %0d descriptors queued", port, model.port_live(port)));
    wait_cycles(10);
  endtask

  // 14. drop_ready held low behind a descriptor that waits in the dispatcher

  // Flows 0 to 7 open, flow f on port f mod 4, flow 7 then closed so that
  // its descriptors are policed. A later-deadline descriptor is placed on
  // the port first. With drop_ready low, some drops are taken ahead of
  // descriptor A, and one request after A's bound must return A.
  localparam int STALL_POLICED_FLOW = 7;

  task automatic stall_request(string phase, int handle, int port, longint held, int hold);
    while (model.table_[handle].fate == FATE_NONE && cyc - held < hold) @(posedge clk);
    if (model.table_[handle].fate == FATE_NONE) begin
      $display("%s: handle %0d not taken while drop_ready was low", phase, handle);
    end else begin
      $display("%s: handle %0d taken at cycle %0d, due in the list by %0d", phase, handle,
               model.table_[handle].ingress_cycle, model.table_[handle].listed_cycle);
      while (cyc <= model.table_[handle].listed_cycle + 50) @(posedge clk);
      request_once(port);
      $display("%s: port %0d request of cycle %0d answered, drop_ready low since cycle %0d", phase, port, deq_last[port], held);
    end
    while (cyc - held < hold) @(posedge clk);
    drop_hold_low = 0;
    drain(20000);
  endtask

  task automatic stall_behind_policed(string phase, int unsigned ahead_ns, int hold);
    int handle;
    longint held;
    void'(send(4, tod_time + 32'd5_000_000, 64));
    wait_ingress_empty(2000);
    wait_placed();
    drop_hold_low = 1;
    held = cyc;
    for (int i = 0; i < 3; i++) void'(send(STALL_POLICED_FLOW, tod_time + 32'd100_000, 64));
    handle = send(0, ahead_ns, 64, 1);
    stall_request(phase, handle, model.flow_port(0), held, hold);
  endtask

  // Port 0 full, so that its drops hold their credits while drop_ready is
  // low, and one placed descriptor on port 3
  task automatic stall_behind_credit(string phase, int hold);
    int unsigned top;
    int sent;
    int handle;
    longint held;
    longint start;
    top = tod_time + 32'd400_000_000;
    sent = 0;
    start = cyc;
    while (model.port_live(0) < LIST_MAX && cyc - start < 40000) begin
      for (int k = model.port_live(0); k < LIST_MAX; k++) begin
        void'(send(4, top - 32'(sent * 1000), 64, 0, cyc + 16 * (k - model.port_live(0))));
        sent++;
      end
      wait_ingress_empty(20000);
      wait_cycles(200);
    end
    if (model.port_live(0) != LIST_MAX)
      fail($sformatf("placement: %s, port 0 holds %0d descriptors, expected %0d", phase, model.port_live(0), LIST_MAX));
    void'(send(3, tod_time + 32'd5_000_000, 64));
    wait_ingress_empty(2000);
    while (cyc <= model.port_placed_by(3)) @(posedge clk);

    drop_hold_low = 1;
    held = cyc;
    for (int i = 0; i < 9; i++) void'(send(4, tod_time + 32'd1_000_000, 64));
    handle = send(3, 60_000, 64, 1);
    stall_request(phase, handle, model.flow_port(3), held, hold);
  endtask

  task automatic test_dropstall();
    longint start;
    watchdog_ns = 600000.0;
    bench_start();
    for (int f = 0; f < 8; f++) configure_flow(f, 1, f % PORTS, 8191, 65535);
    configure_flow(STALL_POLICED_FLOW, 0, STALL_POLICED_FLOW % PORTS, 8191, 65535);
    model.placement_checked = 1;
    start = cyc;

    stall_behind_policed("behind policed, deadline 60 us", 60_000, 600);
    stall_behind_policed("behind policed, deadline 3 us", 3_000, 1500);
    stall_behind_credit("behind a credit wait", 1500);

    check_placement("dropstall", start);
    report_placement();
    apb_expect(REG_STATUS, 32'h00F, 32'h10F);
    check_all_counters();
  endtask

  // 15. Requests every 5 cycles on every port while inserts arrive

  // Each port is filled with descriptors that go to the head, and then
  // every MAC requests back to back. Each late descriptor gets a deadline
  // 40 to 200 places behind the head, and far enough back that it is still
  // queued at its bound, so that a request can pass over it.
  localparam int B2B_FILL = 230;
  localparam int B2B_LATE = 24;
  localparam int B2B_REQUEST_CYCLES = 5;

  function automatic int unsigned b2b_key(int port);
    int unsigned keys[$];
    longint due;
    int low;
    int high;
    int place;
    port_keys(port, keys);
    if (keys.size() < 2) return tod_time + 32'd400_000_000;
    due = cyc + PLACE_FIRST;
    if (model.port_listed[port] + PLACE_EACH > due) due = model.port_listed[port] + PLACE_EACH;
    low = int'((due - cyc) / B2B_REQUEST_CYCLES) + 10;
    if (low < 40) low = 40;
    high = 200;
    if (high > keys.size() - 1) high = keys.size() - 1;
    if (low > high) low = high;
    place = low + int'($urandom % (high - low + 1));
    return keys[place] - 1;
  endfunction

  task automatic test_backtoback();
    longint start;
    watchdog_ns = 600000.0;
    bench_start();
    for (int f = 0; f < 8; f++) configure_flow(f, 1, f % PORTS, 8191, 65535);
    for (int p = 0; p < PORTS; p++) port_flow[p] = p;
    model.placement_checked = 1;
    start = cyc;

    fill_ports(port_flow, B2B_FILL, tod_time + 32'd400_000_000, 1000);
    wait_placed();
    $display("backtoback: %0d descriptors a port placed by cycle %0d", B2B_FILL, cyc);

    set_deq(DEQ_ALWAYS);
    for (int k = 0; k < B2B_LATE; k++)
      for (int p = 0; p < PORTS; p++) begin
        while (in_q.size() > 0) @(posedge clk);
        wait_cycles(12);
        void'(send(port_flow[p], b2b_key(p), 64));
      end
    wait_ingress_empty(5000);
    while (model.live_count > 0 && cyc - start < 80000) @(posedge clk);
    $display("backtoback: every port empty at cycle %0d, requests taken on ports 0 to 3: %0d %0d %0d %0d", cyc,
             deq_accepts[0], deq_accepts[1], deq_accepts[2], deq_accepts[3]);

    drain(10000);
    check_placement("backtoback", start);
    report_placement();
    apb_expect(REG_STATUS, 32'h00F, 32'h10F);
    check_all_counters();
  endtask
