// Reference model and scoreboard of dqm_top, written from the Uelzen-DQM interface
package dqm_tb_pkg;

  localparam int PORTS = 4;
  localparam int FLOWS = 256;
  localparam int LIST_MAX = 256;
  localparam int CREDITS = 4;
  localparam longint WINDOW_NS = 64'd1 << 30;
  localparam int HISTORY = 1 << 20;

  // Register map
  localparam logic [13:0] REG_ID = 14'h0000;
  localparam logic [13:0] REG_CONTROL = 14'h0004;
  localparam logic [13:0] REG_STATUS = 14'h0008;
  localparam logic [13:0] REG_BIST_CTRL = 14'h000C;
  localparam logic [13:0] REG_BIST_FAIL = 14'h0010;
  localparam logic [13:0] REG_TIME = 14'h0014;
  localparam logic [13:0] WIN_FLOW_CFG = 14'h0400;
  localparam logic [13:0] WIN_BUCKET = 14'h0800;
  localparam logic [13:0] WIN_ADMIT = 14'h1000;
  localparam logic [13:0] WIN_DROPS = 14'h1800;
  localparam logic [31:0] ID_VALUE = 32'h4451_4D01;

  // TAP instructions and registers
  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SAMPLE = 4'b0010;
  localparam logic [3:0] IR_SCAN = 4'b1000;
  localparam logic [3:0] IR_BIST_START = 4'b1001;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h0D0A_0001;
  localparam int BSR_LENGTH = 353;
  localparam int BIST_STATUS_LENGTH = 18;

  // Scoreboard bounds
  // Descriptor k admitted to a port is in its list by cycle
  // max(admission + PLACE_FIRST, in-list cycle of descriptor k-1 + PLACE_EACH),
  // the interface's max(a(k) + 40, l(k-1)) + 110. A credit no longer says
  // that, because a partition returns it when it takes the descriptor into
  // its pending list. A port drops a descriptor that arrives while
  // PENDING_LIMIT of its own are not yet placed.
  localparam longint PLACE_FIRST = 150;
  localparam longint PLACE_EACH = 110;
  localparam int PENDING_LIMIT = 64;
  localparam int EGRESS_LATENCY_MAX = 6;

  typedef enum int {CLASS_ADMIT, CLASS_POLICE, CLASS_UNSURE} class_t;
  typedef enum int {FATE_NONE, FATE_LIVE, FATE_EGRESS, FATE_DROP, FATE_RESET} fate_t;

  typedef struct {
    fate_t fate;
    int flow;
    int port;
    int unsigned deadline;
    int length;
    longint ingress_cycle;
    longint listed_cycle;
    longint seq;
    class_t kind;
    bit suspect;
    bit suspect_tie;
    int suspect_by;
    longint suspect_cycle;
    longint passed_cycle;
    int passed_by;
    longint out_cycle;
  } descriptor_t;

  typedef struct {
    longint in_cycle;
    longint out_cycle;
  } removal_t;

  function automatic logic [31:0] flow_word(bit enable, int port, int rate, int burst);
    return {enable, port[1:0], rate[12:0], burst[15:0]};
  endfunction

  // True when time a is later than time b (serial-number order)
  function automatic bit time_after(int unsigned a, int unsigned b);
    return $signed(a - b) > 0;
  endfunction

  class dqm_model;
    int errors;
    int error_prints;
    int trace_flow = -1;

    // A run that reports placement misses itself sets this, so that a
    // descriptor passed after its bound is not reported again as an order
    // error when it leaves
    bit placement_checked = 0;

    // configuration as written over APB
    logic [31:0] flow_cfg[FLOWS];
    bit flow_known[FLOWS];

    // bucket bounds in 1/1024 byte
    longint tokens_low[FLOWS];
    longint tokens_high[FLOWS];
    longint unsigned last_low[FLOWS];
    longint unsigned last_high[FLOWS];

    // counters since the last clear
    bit counters_valid[FLOWS];
    longint admit_frames[FLOWS];
    longint admit_bytes[FLOWS];
    longint unsure_dropped[FLOWS];
    longint unsure_bytes[FLOWS];
    longint drop_frames[FLOWS];

    descriptor_t table_[65536];
    int live_q[PORTS][$];
    removal_t removed_q[PORTS][$];
    longint port_listed[PORTS];
    longint admission_count;
    int live_count;

    // time of day presented at the pins in each cycle
    int unsigned tod_hist[HISTORY];
    longint cycle;
    real now_ns;
    longint tod_step_ns;

    bit request_pending[PORTS];
    longint request_cycle[PORTS];
    bit bist_active;
    longint bist_end_cycle;

    // statistics
    longint ingress_total;
    longint last_ingress_cycle;
    longint egress_total;
    longint drop_total;
    longint expiry_drops;
    longint full_drops;
    longint police_drops;
    longint bist_drops;
    longint order_checks;
    longint port_tie_checks[PORTS];
    int egress_latency_max;
    longint port_ingress[PORTS];
    longint port_egress[PORTS];
    longint port_full_drops[PORTS];

    function new();
      errors = 0;
      error_prints = 0;
      admission_count = 0;
      live_count = 0;
      cycle = 0;
      tod_step_ns = 7;
      for (int f = 0; f < FLOWS; f++) begin
        flow_known[f] = 0;
        counters_valid[f] = 0;
      end
      for (int h = 0; h < 65536; h++) table_[h].fate = FATE_NONE;
      port_listed = '{default: -PLACE_EACH};
    endfunction

    function void error(string text);
      errors++;
      if (error_prints < 40) begin
        $display("BENCH ERROR at %0.1f ns, cycle %0d: %s", now_ns, cycle, text);
        error_prints++;
      end
    endfunction

    function int unsigned tod_at(longint at_cycle);
      if (at_cycle < 0) at_cycle = 0;
      if (at_cycle > cycle) at_cycle = cycle;
      return tod_hist[at_cycle % HISTORY];
    endfunction

    // Configuration

    function void set_flow(int flow, logic [31:0] word);
      flow_cfg[flow] = word;
      flow_known[flow] = 1;
    endfunction

    function void set_bucket(int flow, longint unsigned tokens, int unsigned last);
      tokens_low[flow] = tokens;
      tokens_high[flow] = tokens;
      last_low[flow] = last;
      last_high[flow] = last;
    endfunction

    function void clear_counters(int flow);
      counters_valid[flow] = 1;
      admit_frames[flow] = 0;
      admit_bytes[flow] = 0;
      unsure_dropped[flow] = 0;
      unsure_bytes[flow] = 0;
      drop_frames[flow] = 0;
    endfunction

    function int flow_port(int flow);
      return int'(flow_cfg[flow][30:29]);
    endfunction

    function bit is_live(int handle);
      return table_[handle & 16'hffff].fate == FATE_LIVE;
    endfunction

    // Per-cycle bookkeeping

    function void tick(longint now_cycle, int unsigned tod, real time_ns);
      cycle = now_cycle;
      now_ns = time_ns;
      tod_hist[now_cycle % HISTORY] = tod;
      for (int p = 0; p < PORTS; p++)
        if (request_pending[p] && now_cycle - request_cycle[p] > EGRESS_LATENCY_MAX) begin
          error($sformatf("port %0d: no egress descriptor within five cycles of the request accepted at cycle %0d",
                          p, request_cycle[p]));
          request_pending[p] = 0;
        end
    endfunction

    // Ingress and the guaranteed-rate check

    function class_t classify(int flow, int unsigned deadline, int length, longint at_cycle);
      logic [31:0] word;
      int unsigned now_low;
      int unsigned now_high;
      longint unsigned offset_high;
      longint unsigned span;
      bit window_in;
      bit window_out;
      longint need;
      longint rate;
      longint cap;
      longint elapsed_low;
      longint elapsed_high;

      word = flow_cfg[flow];
      if (!flow_known[flow]) begin
        error($sformatf("bench sent on flow %0d, which it never configured", flow));
        return CLASS_UNSURE;
      end
      if (!word[31]) return CLASS_POLICE;

      // the dispatcher's time lies between these two
      now_low = tod_at(at_cycle - 8);
      now_high = tod_at(at_cycle) + int'(tod_step_ns * 200);
      // A cast sizes its operand to 64 bits, so take the 32-bit difference first
      offset_high = longint'(32'(deadline - now_high));
      span = longint'(32'(now_high - now_low));
      window_in = offset_high < WINDOW_NS && offset_high + span < WINDOW_NS;
      window_out = offset_high >= WINDOW_NS && offset_high + span < (64'd1 << 32);
      if (window_out) return CLASS_POLICE;

      rate = longint'(word[28:16]);
      cap = longint'(word[15:0]) * 1024;
      elapsed_low = longint'($signed(now_low - int'(last_high[flow])));
      elapsed_high = longint'($signed(now_high - int'(last_low[flow])));
      if (elapsed_low < 0) elapsed_low = 0;
      if (elapsed_high < 0) elapsed_high = 0;
      tokens_low[flow] = tokens_low[flow] + rate * elapsed_low;
      tokens_high[flow] = tokens_high[flow] + rate * elapsed_high;
      if (tokens_low[flow] > cap) tokens_low[flow] = cap;
      if (tokens_high[flow] > cap) tokens_high[flow] = cap;
      last_low[flow] = now_low;
      last_high[flow] = now_high;
      need = longint'(length) * 1024;

      if (window_in && tokens_low[flow] >= need) begin
        tokens_low[flow] -= need;
        tokens_high[flow] -= need;
        return CLASS_ADMIT;
      end
      if (tokens_high[flow] < need) return CLASS_POLICE;
      tokens_low[flow] = (tokens_low[flow] >= need) ? tokens_low[flow] - need : 0;
      return CLASS_UNSURE;
    endfunction

    function void ingress(int handle, int flow, int unsigned deadline, int length, longint at_cycle);
      descriptor_t d;
      class_t kind;
      if (table_[handle].fate == FATE_LIVE)
        error($sformatf("bench reused live handle %0d", handle));
      kind = classify(flow, deadline, length, at_cycle);
      d.fate = FATE_LIVE;
      d.flow = flow;
      d.port = flow_port(flow);
      d.deadline = deadline;
      d.length = length;
      d.ingress_cycle = at_cycle;
      d.seq = admission_count++;
      d.kind = kind;
      d.suspect = 0;
      d.suspect_tie = 0;
      d.suspect_by = 0;
      d.suspect_cycle = 0;
      d.passed_cycle = -1;
      d.passed_by = 0;
      d.out_cycle = -1;
      d.listed_cycle = -1;
      if (kind == CLASS_ADMIT) begin
        admit_frames[flow]++;
        admit_bytes[flow] += length;
      end

      // An unsure descriptor, and one that a full list will drop, may still
      // hold up the placement of the next, so both count here
      if (kind != CLASS_POLICE) begin
        d.listed_cycle = at_cycle + PLACE_FIRST;
        if (port_listed[d.port] + PLACE_EACH > d.listed_cycle) d.listed_cycle = port_listed[d.port] + PLACE_EACH;
        port_listed[d.port] = d.listed_cycle;
      end
      table_[handle] = d;
      if (flow == trace_flow)
        $display("trace %0d: handle %0d taken, deadline 0x%08h, %s, time of day 0x%08h to 0x%08h",
                 cycle, handle, deadline, kind.name(), tod_at(at_cycle - 8), tod_at(at_cycle));
      if (kind != CLASS_POLICE) live_q[d.port].push_back(handle);
      live_count++;
      ingress_total++;
      last_ingress_cycle = at_cycle;
      port_ingress[d.port]++;
    endfunction

    // Egress

    function void request(int port, longint at_cycle);
      if (request_pending[port])
        error($sformatf("port %0d: request accepted while the one from cycle %0d is in flight", port, request_cycle[port]));
      request_pending[port] = 1;
      request_cycle[port] = at_cycle;
    endfunction

    function bit key_less(int a, int b);
      if (table_[a].deadline == table_[b].deadline) return table_[a].seq < table_[b].seq;
      return time_after(table_[b].deadline, table_[a].deadline);
    endfunction

    // An insert that completes at the edge of a request is not seen by it
    function bit surely_listed(int handle, longint accept_cycle);
      if (table_[handle].kind != CLASS_ADMIT) return 0;
      return table_[handle].listed_cycle < accept_cycle;
    endfunction

    // Cycle by which every queued descriptor of the port is in its list
    function longint port_placed_by(int port);
      return live_q[port].size() > 0 ? port_listed[port] : 0;
    endfunction

    function void remove_live(int handle, longint out_cycle);
      int port;
      port = table_[handle].port;
      foreach (live_q[port][i])
        if (live_q[port][i] == handle) begin
          live_q[port].delete(i);
          break;
        end
      if (table_[handle].kind != CLASS_POLICE) begin
        removal_t r;
        r.in_cycle = table_[handle].ingress_cycle;
        r.out_cycle = out_cycle;
        removed_q[port].push_back(r);
        if (removed_q[port].size() > 4096) void'(removed_q[port].pop_front());
      end
      table_[handle].out_cycle = out_cycle;
      live_count--;
    endfunction

    function void egress(int port, int handle, int length, longint seen_cycle);
      longint accept;
      int unsigned port_time;
      if (!request_pending[port]) begin
        error($sformatf("port %0d: egress descriptor (handle %0d) without a request", port, handle));
        return;
      end
      accept = request_cycle[port];
      request_pending[port] = 0;
      if (seen_cycle - accept > egress_latency_max) egress_latency_max = int'(seen_cycle - accept);
      if (table_[handle].fate != FATE_LIVE) begin
        error($sformatf("port %0d: egress handle %0d is not queued (state %s)", port, handle, table_[handle].fate.name()));
        return;
      end
      if (table_[handle].port != port)
        error($sformatf("handle %0d of port %0d left on port %0d", handle, table_[handle].port, port));
      if (table_[handle].kind == CLASS_POLICE)
        error($sformatf("port %0d: handle %0d should have been policed but reached egress", port, handle));
      if (table_[handle].length != length)
        error($sformatf("port %0d: handle %0d length %0d, expected %0d", port, handle, length, table_[handle].length));
      if (table_[handle].ingress_cycle >= accept)
        error($sformatf("port %0d: handle %0d taken at cycle %0d was returned by the request of cycle %0d",
                        port, handle, table_[handle].ingress_cycle, accept));

      // Port p decides expiry on the time taken p + 3 edges earlier, and the
      // deq_ready seen here follows the edge before the accepting one.
      port_time = tod_at(accept - port - 4);
      if (time_after(port_time, table_[handle].deadline))
        error($sformatf("port %0d: expired handle %0d (deadline 0x%08h, port time 0x%08h) handed to the MAC at cycle %0d",
                        port, handle, table_[handle].deadline, port_time, accept));

      if (table_[handle].suspect && table_[handle].suspect_tie)
        error($sformatf("port %0d: order, handle %0d (deadline 0x%08h) left after handle %0d, requested at cycle %0d, which has the same deadline and was admitted later",
                        port, handle, table_[handle].deadline, table_[handle].suspect_by, table_[handle].suspect_cycle));
      else if (table_[handle].suspect)
        error($sformatf("port %0d: order, handle %0d (deadline 0x%08h) left after handle %0d, requested at cycle %0d, which has a later key",
                        port, handle, table_[handle].deadline, table_[handle].suspect_by, table_[handle].suspect_cycle));

      // An older descriptor with the same deadline must leave first. It
      // was placed ahead of this one, so the placement rule is not needed.
      foreach (live_q[port][i]) begin
        int other;
        bit tie;
        other = live_q[port][i];
        tie = other != handle && table_[other].deadline == table_[handle].deadline;
        if (tie && table_[other].seq > table_[handle].seq) port_tie_checks[port]++;
        tie = tie && table_[other].seq < table_[handle].seq;

        // The last request that passed over a descriptor due in the list
        if (other != handle && !tie && key_less(other, handle) && surely_listed(other, accept)) begin
          table_[other].passed_cycle = accept;
          table_[other].passed_by = handle;
        end

        if (other != handle && !table_[other].suspect && key_less(other, handle) &&
            (tie || (surely_listed(other, accept) && !placement_checked))) begin
          table_[other].suspect = 1;
          table_[other].suspect_tie = tie;
          table_[other].suspect_by = handle;
          table_[other].suspect_cycle = accept;
        end
      end
      order_checks++;

      if (table_[handle].kind == CLASS_UNSURE) begin
        admit_frames[table_[handle].flow]++;
        admit_bytes[table_[handle].flow] += table_[handle].length;
        table_[handle].kind = CLASS_ADMIT;
      end
      if (table_[handle].flow == trace_flow)
        $display("trace %0d: handle %0d egress, requested at %0d", cycle, handle, accept);
      table_[handle].fate = FATE_EGRESS;
      remove_live(handle, accept);
      egress_total++;
      port_egress[port]++;
    endfunction

    // Drops

    // Queued descriptors of the port admitted before this one that the
    // placement bound does not yet place at its admission
    function int pending_before(int handle);
      int count;
      int port;
      count = 0;
      port = table_[handle].port;
      foreach (live_q[port][i])
        if (table_[live_q[port][i]].ingress_cycle < table_[handle].ingress_cycle &&
            table_[live_q[port][i]].listed_cycle >= table_[handle].ingress_cycle) count++;
      return count;
    endfunction

    function int count_before(int port, longint in_cycle);
      int count;
      count = 0;
      foreach (live_q[port][i])
        if (table_[live_q[port][i]].ingress_cycle < in_cycle) count++;
      for (int i = removed_q[port].size() - 1; i >= 0; i--) begin
        if (removed_q[port][i].out_cycle <= in_cycle) break;
        if (removed_q[port][i].in_cycle < in_cycle) count++;
      end
      return count;
    endfunction

    function void drop(int handle, longint seen_cycle);
      int unsigned pin_time;
      int flow;
      if (table_[handle].fate != FATE_LIVE) begin
        error($sformatf("drop handle %0d is not queued (state %s)", handle, table_[handle].fate.name()));
        return;
      end
      flow = table_[handle].flow;
      pin_time = tod_at(seen_cycle);
      case (table_[handle].kind)
        CLASS_POLICE: police_drops++;
        CLASS_UNSURE: begin
          unsure_dropped[flow]++;
          unsure_bytes[flow] += table_[handle].length;
          police_drops++;
        end
        default: begin
          if (time_after(pin_time, table_[handle].deadline)) expiry_drops++;
          else if (bist_active || seen_cycle <= bist_end_cycle) bist_drops++;
          else if (count_before(table_[handle].port, table_[handle].ingress_cycle) >= LIST_MAX) begin
            full_drops++;
            port_full_drops[table_[handle].port]++;
          end
          else if (pending_before(handle) >= PENDING_LIMIT) begin
            full_drops++;
            port_full_drops[table_[handle].port]++;
          end
          else
            error($sformatf("handle %0d of port %0d dropped before its deadline 0x%08h (time 0x%08h) with the list not full",
                            handle, table_[handle].port, table_[handle].deadline, pin_time));
        end
      endcase
      if (flow == trace_flow)
        $display("trace %0d: handle %0d dropped, deadline 0x%08h, time of day 0x%08h, %s",
                 cycle, handle, table_[handle].deadline, pin_time, table_[handle].kind.name());
      drop_frames[flow]++;
      table_[handle].fate = FATE_DROP;
      remove_live(handle, seen_cycle);
      drop_total++;
    endfunction

    // Core reset: queued handles are not returned and counter updates in flight may be lost
    function void core_reset();
      for (int p = 0; p < PORTS; p++) begin
        foreach (live_q[p][i]) table_[live_q[p][i]].fate = FATE_RESET;
        live_q[p].delete();
        request_pending[p] = 0;
      end
      for (int h = 0; h < 65536; h++)
        if (table_[h].fate == FATE_LIVE) table_[h].fate = FATE_RESET;
      live_count = 0;
      port_listed = '{default: -PLACE_EACH};
      for (int f = 0; f < FLOWS; f++) counters_valid[f] = 0;
    endfunction

    function int port_live(int port);
      return live_q[port].size();
    endfunction

    function void report_lost(int limit);
      int shown;
      shown = 0;
      for (int h = 0; h < 65536; h++)
        if (table_[h].fate == FATE_LIVE) begin
          if (shown < limit)
            error($sformatf("handle %0d (flow %0d, port %0d, deadline 0x%08h, taken at cycle %0d) never came out",
                            h, table_[h].flow, table_[h].port, table_[h].deadline, table_[h].ingress_cycle));
          shown++;
        end
    endfunction

    function void summary();
      $display("model: %0d taken, %0d egress, %0d drops (%0d policed, %0d expired, %0d full, %0d drained), %0d order checks (%0d among equal deadlines), egress latency max %0d",
               ingress_total, egress_total, drop_total, police_drops, expiry_drops, full_drops, bist_drops,
               order_checks, port_tie_checks.sum(), egress_latency_max);
    endfunction
  endclass

endpackage
