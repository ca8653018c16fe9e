// Self-checking testbench of dqm_top
`timescale 1ns / 1ps

module dqm_tb;

  import dqm_tb_pkg::*;

  // The probes read and force nets inside the design. Sign-off's bench may
  // not reach inside, so they are built only into the project's own runs.
`ifdef DQM_BENCH_PROBES
  localparam bit PROBES = 1;
`else
  localparam bit PROBES = 0;
`endif

  // Clocks
  real period_ns;
  logic clk = 0;
  logic pclk = 0;
  logic tck = 0;
  logic test_clk = 0;
  bit test_clk_on = 0;
  bit clk_on = 1;

  // DUT ports
  logic rst_n = 0;
  logic presetn = 0;
  logic trst_n = 0;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic scan_en = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic in_valid = 0;
  logic in_ready;
  logic [71:0] in_data = '0;
  logic drop_valid;
  logic drop_ready = 0;
  logic [15:0] drop_handle;
  logic tod_valid = 0;
  logic tod_ready;
  logic [31:0] tod_time = '0;
  logic [3:0] deq_valid = '0;
  logic [3:0] deq_ready;
  logic [3:0] eg_valid;
  logic [3:0] eg_ready = '0;
  logic [127:0] eg_data;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  dqm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_clk(test_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .drop_valid(drop_valid),
    .drop_ready(drop_ready),
    .drop_handle(drop_handle),
    .tod_valid(tod_valid),
    .tod_ready(tod_ready),
    .tod_time(tod_time),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  dqm_model model;
  string test_name;
  int seed;
  longint cyc = 0;
  real drive_offset;

  // Clock generation, with odd offsets so that no two edges line up
  initial begin
    period_ns = 6.4;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_offset = period_ns * 0.16;
    #0.37;
    forever begin
      #(period_ns / 2.0);
      if (clk_on || clk) clk = ~clk;
    end
  end

  initial begin
    #1.13;
    forever #10.0 pclk = ~pclk;
  end

  initial begin
    #7.7;
    forever #50.0 tck = ~tck;
  end

  initial begin
    #2.9;
    forever begin
      #5.0;
      if (test_clk_on || test_clk) test_clk = ~test_clk;
    end
  end

  // Errors and the end of a run

  function automatic void fail(string text);
    model.now_ns = $realtime;
    model.error(text);
  endfunction

  task automatic finish_bench();
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", model.errors);
      $error("bench found %0d errors", model.errors);
    end
    $finish;
  endtask

  real watchdog_ns = 1.0e6;
  real watchdog_start_ns = 0.0;

  initial begin
    forever begin
      #1000.0;
      // a run that has gone wrong stops here rather than running on to the
      // watchdog, so that a broken design fails in seconds
      if (model.errors >= 50) begin
        $display("BENCH FAIL: %0d errors, run %s stopped", model.errors, test_name);
        $error("bench stopped after %0d errors", model.errors);
        $finish;
      end
      if ($realtime - watchdog_start_ns > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL: watchdog");
        $error("watchdog");
        $finish;
      end
    end
  end

  // Time of day driver

  longint unsigned tod_ps = 0;
  longint unsigned tod_step_ps = 6400;
  bit tod_hold_valid = 0;

  function automatic void tod_set(longint unsigned ns);
    tod_ps = ns * 1000;
  endfunction

  function automatic void tod_rate(longint unsigned step_ps);
    tod_step_ps = step_ps;
    model.tod_step_ns = longint'((step_ps + 999) / 1000);
  endfunction

  // Ingress driver

  typedef struct {
    int handle;
    int flow;
    int unsigned deadline;
    bit relative;
    int length;
    longint not_before;
  } ingress_item_t;

  ingress_item_t in_q[$];
  bit in_fire = 0;
  int next_handle = 1;
  int in_gap_percent = 0;
  longint ingress_port_count[PORTS];
  longint ingress_port_last[PORTS];

  function automatic int alloc_handle();
    int handle;
    do begin
      handle = next_handle;
      next_handle = (next_handle == 65535) ? 1 : next_handle + 1;
    end while (model.is_live(handle));
    return handle;
  endfunction

  function automatic int send(int flow, int unsigned deadline, int length, bit relative = 0, longint not_before = 0);
    ingress_item_t item;
    item.handle = alloc_handle();
    item.flow = flow;
    item.deadline = deadline;
    item.relative = relative;
    item.length = length;
    item.not_before = not_before;
    in_q.push_back(item);
    return item.handle;
  endfunction

  // Egress, drop and request drivers

  localparam int DEQ_OFF = 0;
  localparam int DEQ_ALWAYS = 1;
  localparam int DEQ_RANDOM = 2;
  localparam int DEQ_PACED = 3;
  localparam int DEQ_GRID = 4;
  int deq_mode[PORTS];
  int deq_percent[PORTS];
  int deq_period[PORTS];
  longint deq_next[PORTS];
  bit deq_fire[PORTS];
  int deq_min_live[PORTS];
  int eg_ready_percent[PORTS];
  int drop_ready_percent = 100;
  bit drop_hold_low = 0;

  // Monitor state
  bit monitor_on = 0;
  bit drivers_on = 1;
  bit rst_n_settled = 0;
  bit outputs_checked = 1;
  bit eg_seen[PORTS];
  logic [31:0] eg_hold[PORTS];
  bit drop_seen = 0;
  bit drop_record = 0;
  int drop_ports[$];
  logic [15:0] drop_hold = 0;
  longint deq_accepts[PORTS];
  longint deq_last[PORTS];

  // Pairs of the ports offered their rate: the cycle each request was due
  // and taken, and the enqueue that answers it with the cycle it was offered
  bit [PORTS-1:0] pace_watch = '0;
  longint pace_deq_due[PORTS][$];
  longint pace_deq_cycle[PORTS][$];
  longint pace_enq_due[PORTS][$];
  int pace_enq_handle[PORTS][$];

  // CONTROL.ingress_enable as the bench knows it: closed, being written, open
  localparam int INGRESS_CLOSED = 0;
  localparam int INGRESS_CHANGING = 1;
  localparam int INGRESS_OPEN = 2;
  int ingress_state = INGRESS_CLOSED;
  bit ingress_after_reset = 1;

  // BIST start: offered from the start command on, stopped once BIST is
  // surely running, until it is seen done
  bit bist_offering = 0;
  bit bist_stopped = 0;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // Drive point, a little after each rising clk edge
  initial begin
    for (int p = 0; p < PORTS; p++) begin
      deq_mode[p] = DEQ_OFF;
      eg_ready_percent[p] = 100;
    end
    forever begin
      @(posedge clk);
      cyc++;
      #(drive_offset);
      drive_core();
    end
  end

  task automatic drive_core();
    if (!drivers_on) return;
    tod_ps += tod_step_ps;
    tod_time = 32'(tod_ps / 1000);
    tod_valid = !tod_hold_valid;

    if (in_fire) begin
      void'(in_q.pop_front());
      in_valid = 0;
      in_fire = 0;
    end
    if (!in_valid && in_q.size() > 0 && in_q[0].not_before <= cyc && !chance(in_gap_percent)) begin
      if (in_q[0].relative) begin
        in_q[0].deadline = in_q[0].deadline + tod_time;
        in_q[0].relative = 0;
      end
      in_valid = 1;
      in_data = {in_q[0].flow[7:0], in_q[0].deadline, in_q[0].handle[15:0], in_q[0].length[15:0]};
    end

    for (int p = 0; p < PORTS; p++) begin
      if (deq_fire[p]) begin
        deq_valid[p] = 0;
        deq_fire[p] = 0;
        deq_next[p] = deq_mode[p] == DEQ_GRID ? deq_next[p] + deq_period[p] : cyc + deq_period[p] - 1;
      end
      if (!deq_valid[p] && model.port_live(p) >= deq_min_live[p])
        case (deq_mode[p])
          DEQ_ALWAYS: deq_valid[p] = 1;
          DEQ_RANDOM: deq_valid[p] = chance(deq_percent[p]);
          DEQ_PACED, DEQ_GRID: deq_valid[p] = cyc >= deq_next[p];
          default: deq_valid[p] = 0;
        endcase
      if (deq_mode[p] == DEQ_OFF) deq_valid[p] = 0;
      eg_ready[p] = chance(eg_ready_percent[p]);
    end
    drop_ready = !drop_hold_low && chance(drop_ready_percent);
  endtask

  // Sample point, at the falling clk edge: what is seen here is what the
  // next rising edge takes.
  initial begin
    forever begin
      @(negedge clk);
      sample_core();
    end
  end

  task automatic sample_core();
    bit core_quiet;
    if (!monitor_on) return;
    model.tick(cyc, tod_time, $realtime);

    if (!rst_n) begin
      if (in_ready || tod_ready || deq_ready != 0 || eg_valid != 0 || drop_valid)
        fail("an output of the core is high while rst_n is asserted");
      in_fire = 0;
      for (int p = 0; p < PORTS; p++) deq_fire[p] = 0;
      return;
    end
    if (!outputs_checked) return;

    if ($isunknown({in_ready, tod_ready, deq_ready, eg_valid, drop_valid}))
      fail("a handshake output of the core is unknown");

    for (int p = 0; p < PORTS; p++) begin
      if (eg_valid[p]) begin
        if (!eg_seen[p]) begin
          model.egress(p, int'(eg_data[32 * p + 16 +: 16]), int'(eg_data[32 * p +: 16]), cyc);
          eg_hold[p] = eg_data[32 * p +: 32];
          eg_seen[p] = 1;
        end else if (eg_data[32 * p +: 32] != eg_hold[p])
          fail($sformatf("port %0d: eg_data changed while eg_valid waited for eg_ready", p));
        if (eg_ready[p]) eg_seen[p] = 0;
      end else if (eg_seen[p]) begin
        fail($sformatf("port %0d: eg_valid fell before eg_ready", p));
        eg_seen[p] = 0;
      end
    end

    if (drop_valid) begin
      if (!drop_seen) begin
        if (drop_record) drop_ports.push_back(model.table_[int'(drop_handle)].port);
        model.drop(int'(drop_handle), cyc);
        drop_hold = drop_handle;
        drop_seen = 1;
      end else if (drop_handle != drop_hold)
        fail("drop_handle changed while drop_valid waited for drop_ready");
      if (drop_ready) drop_seen = 0;
    end else if (drop_seen) begin
      fail("drop_valid fell before drop_ready");
      drop_seen = 0;
    end

    for (int p = 0; p < PORTS; p++) begin
      if (deq_ready[p] && (eg_valid[p] || model.request_pending[p]))
        fail($sformatf("port %0d: deq_ready high while a descriptor waits or a request is in flight", p));
      if (deq_valid[p] && deq_ready[p]) begin
        if (bist_stopped) fail($sformatf("port %0d: request accepted at cycle %0d while BIST was running", p, cyc));
        model.request(p, cyc);
        if (pace_watch[p]) begin
          pace_deq_due[p].push_back(deq_mode[p] == DEQ_GRID ? deq_next[p] : cyc);
          pace_deq_cycle[p].push_back(cyc);
        end
        deq_fire[p] = 1;
        deq_accepts[p]++;
        deq_last[p] = cyc;
      end
    end

    if (in_ready && ingress_state == INGRESS_CLOSED)
      fail("in_ready high while CONTROL.ingress_enable is 0");

    if (bist_offering && !in_valid) fail($sformatf("in_valid low at cycle %0d while BIST was being started", cyc));

    if (in_valid && in_ready) begin
      int flow;
      flow = int'(in_data[71:64]);
      if (bist_stopped)
        fail($sformatf("handle %0d taken at cycle %0d while BIST was running", int'(in_data[31:16]), cyc));
      model.ingress(int'(in_data[31:16]), flow, in_data[63:32], int'(in_data[15:0]), cyc);
      ingress_port_count[model.flow_port(flow)]++;
      ingress_port_last[model.flow_port(flow)] = cyc;
      in_fire = 1;
    end
    if (!tod_ready && rst_n_settled) fail("tod_ready low while the core is out of reset");
  endtask

  // SRAM enables around BIST enable changes
  // Bit 3p + m is SRAM m (link, skip, payload) of port p, bits 15:12 the top's
  // configuration, bucket, admit and drop memories, as in BIST_FAIL. Each is
  // read at its macro's pins.
  localparam int SRAMS = 16;
  string sram_names[SRAMS] = '{
    "port 0 link", "port 0 skip", "port 0 payload",
    "port 1 link", "port 1 skip", "port 1 payload",
    "port 2 link", "port 2 skip", "port 2 payload",
    "port 3 link", "port 3 skip", "port 3 payload",
    "configuration", "bucket", "admit", "drop"};

  logic [SRAMS-1:0] sram_men;
  logic [SRAMS-1:0] sram_bist_en;
  logic [SRAMS-1:0] sram_men_q;
  logic [SRAMS-1:0] sram_bist_en_q;
  bit sram_watch_q = 0;
  int sram_rises[SRAMS];
  int sram_falls[SRAMS];

`ifndef DQM_BENCH_PROBES
  assign sram_men = '0;
  assign sram_bist_en = '0;
`endif

  // A_MEN must be low in the last cycle with the old A_BIST_EN and in the
  // first with the new one. Read at the falling edge, each value is the one
  // that the next rising edge takes. A core reset or test mode may change
  // A_BIST_EN next to an access, so neither edge of a pair may see them.
  initial begin
    forever begin
      bit watch;
      @(negedge clk);
      watch = rst_n === 1'b1 && !test_clk_on;
      if (watch && sram_watch_q)
        for (int m = 0; m < SRAMS; m++)
          if (sram_bist_en[m] !== sram_bist_en_q[m]) begin
            if (sram_bist_en[m] === 1'b1) sram_rises[m]++;
            else sram_falls[m]++;
            if (sram_men[m] !== 1'b0 || sram_men_q[m] !== 1'b0)
              fail($sformatf("%s SRAM: A_BIST_EN %b -> %b at cycle %0d with A_MEN %b before and %b after",
                             sram_names[m], sram_bist_en_q[m], sram_bist_en[m], cyc, sram_men_q[m], sram_men[m]));
          end
      sram_men_q = sram_men;
      sram_bist_en_q = sram_bist_en;
      sram_watch_q = watch;
    end
  end

  // Waiting

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ingress_empty(longint limit);
    longint start;
    start = cyc;
    while (in_q.size() > 0 || in_valid) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("ingress still holds %0d descriptors after %0d cycles", in_q.size(), limit));
        return;
      end
    end
  endtask

  task automatic set_deq(int mode, int percent = 100, int period = 1);
    for (int p = 0; p < PORTS; p++) begin
      deq_mode[p] = mode;
      deq_percent[p] = percent;
      deq_period[p] = period;
      deq_next[p] = cyc;
    end
  endtask

  // Every queued handle must leave, by egress or drop
  task automatic drain(longint limit);
    longint start;
    wait_ingress_empty(limit);
    set_deq(DEQ_ALWAYS);
    for (int p = 0; p < PORTS; p++) eg_ready_percent[p] = 100;
    drop_ready_percent = 100;
    drop_hold_low = 0;
    start = cyc;
    while (model.live_count > 0 || eg_valid != 0 || drop_valid) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("drain: %0d handles still queued after %0d cycles", model.live_count, limit));
        model.report_lost(8);
        break;
      end
    end
    wait_cycles(20);
    set_deq(DEQ_OFF);
    wait_cycles(2);
  endtask

  // APB master

  bit apb_lock = 0;
  int apb_wait_max = 0;
  localparam real APB_DRIVE = 2.0;

  task automatic apb_idle();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  // One access; completed is 0 when presetn abandoned it
  task automatic apb_access(input bit write, input logic [13:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit completed);
    int waits;
    while (apb_lock) @(posedge pclk);
    apb_lock = 1;
    completed = 0;
    slverr = 0;
    rdata = '0;
    waits = 0;
    @(posedge pclk);
    #(APB_DRIVE);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(APB_DRIVE);
    apb_penable = 1;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        apb_idle();
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        @(posedge pclk);
        #(APB_DRIVE);
        apb_idle();
        completed = 1;
        break;
      end
      waits++;
      if (waits > 3000) begin
        fail($sformatf("APB access to 0x%04h never completed", addr));
        apb_idle();
        break;
      end
    end
    if (waits > apb_wait_max) apb_wait_max = waits;
    apb_lock = 0;
  endtask

  // in_ready must follow an ingress_enable write that opens ingress after a
  // core reset within 40 cycles of the write's completion
  task automatic check_ingress_opens(longint written);
    while (!in_ready) begin
      @(negedge clk);
      if (!rst_n || ingress_state != INGRESS_OPEN) return;
      if (cyc - written > 40) begin
        fail("in_ready not high within 40 cycles of the write that set CONTROL.ingress_enable");
        return;
      end
    end
  endtask

  task automatic apb_write(logic [13:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    bit control;
    control = addr[13:2] == REG_CONTROL[13:2];
    if (control && ingress_state != (data[0] ? INGRESS_OPEN : INGRESS_CLOSED)) ingress_state = INGRESS_CHANGING;
    apb_access(1, addr, data, rdata, slverr, completed);
    if (!completed || slverr)
      fail($sformatf("APB write 0x%08h to 0x%04h: completed %0d, pslverr %0d", data, addr, completed, slverr));
    if (control && rst_n && completed && !slverr) begin
      ingress_state = data[0] ? INGRESS_OPEN : INGRESS_CLOSED;
      if (data[0] && ingress_after_reset) begin
        longint written;
        written = cyc;
        ingress_after_reset = 0;
        fork
          check_ingress_opens(written);
        join_none
      end
    end
  endtask

  task automatic apb_read(input logic [13:0] addr, output logic [31:0] data);
    bit slverr;
    bit completed;
    apb_access(0, addr, '0, data, slverr, completed);
    if (!completed || slverr)
      fail($sformatf("APB read of 0x%04h: completed %0d, pslverr %0d", addr, completed, slverr));
    if ($isunknown(data)) fail($sformatf("APB read of 0x%04h returned unknown bits", addr));
  endtask

  // Software repeats an access that met a core reset
  task automatic apb_read_retry(input logic [13:0] addr, output logic [31:0] data, output int retries);
    bit slverr;
    bit completed;
    retries = 0;
    forever begin
      apb_access(0, addr, '0, data, slverr, completed);
      if (completed && !slverr) break;
      retries++;
      if (retries > 20) begin
        fail($sformatf("APB read of 0x%04h failed 20 times in a row", addr));
        break;
      end
    end
    if ($isunknown(data)) fail($sformatf("APB read of 0x%04h returned unknown bits", addr));
  endtask

  task automatic apb_expect(logic [13:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("APB 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, expected, mask));
  endtask

  // Flow setup over APB, mirrored into the model
  task automatic configure_flow(int flow, bit enable, int port, int rate, int burst, longint tokens = -1);
    logic [31:0] word;
    word = flow_word(enable, port, rate, burst);
    if (tokens < 0) tokens = longint'(burst) * 1024;
    apb_write(WIN_FLOW_CFG + 14'(4 * flow), word);
    apb_write(WIN_BUCKET + 14'(8 * flow), 32'(tokens));
    apb_write(WIN_BUCKET + 14'(8 * flow + 4), tod_time - 32'd2000);
    apb_write(WIN_ADMIT + 14'(8 * flow), 0);
    apb_write(WIN_ADMIT + 14'(8 * flow + 4), 0);
    apb_write(WIN_DROPS + 14'(4 * flow), 0);
    model.set_flow(flow, word);
    model.set_bucket(flow, tokens, tod_time - 32'd2000);
    model.clear_counters(flow);
  endtask

  task automatic check_counters(int flow);
    logic [31:0] frames;
    logic [31:0] bytes;
    logic [31:0] drops;
    longint low;
    longint high;
    if (!model.counters_valid[flow]) return;
    apb_read(WIN_ADMIT + 14'(8 * flow), frames);
    apb_read(WIN_ADMIT + 14'(8 * flow + 4), bytes);
    apb_read(WIN_DROPS + 14'(4 * flow), drops);
    low = model.admit_frames[flow];
    high = low + model.unsure_dropped[flow];
    if (frames < 32'(low) || frames > 32'(high))
      fail($sformatf("flow %0d: admit frames %0d, expected %0d to %0d", flow, frames, low, high));
    if (model.unsure_dropped[flow] == 0 && bytes != 32'(model.admit_bytes[flow]))
      fail($sformatf("flow %0d: admit bytes %0d, expected %0d", flow, bytes, model.admit_bytes[flow]));
    if (drops != 32'(model.drop_frames[flow]))
      fail($sformatf("flow %0d: drops %0d, expected %0d", flow, drops, model.drop_frames[flow]));
  endtask

  task automatic check_all_counters();
    for (int f = 0; f < FLOWS; f++)
      if (model.flow_known[f]) check_counters(f);
  endtask

  // TAP master: tms and tdi change after the falling tck edge, tdo is read at the rising edge

  task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #5.0;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_step(logic tms_value);
    logic unused;
    tap_cycle(tms_value, 0, unused);
  endtask

  task automatic tap_reset();
    repeat (5) tap_step(1);
    tap_step(0);
  endtask

  // From Run-Test/Idle through Shift-IR and back
  task automatic tap_ir(input logic [3:0] ir, output logic [3:0] captured);
    logic bit_out;
    tap_step(1);
    tap_step(1);
    tap_step(0);
    tap_step(0);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 3, ir[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1);
    tap_step(0);
  endtask

  task automatic tap_load(logic [3:0] ir);
    logic [3:0] captured;
    tap_ir(ir, captured);
    if (captured !== 4'b0001) fail($sformatf("TAP: IR captured %b, expected 0001", captured));
  endtask

  // From Run-Test/Idle through Shift-DR and back, length bits from bit 0
  task automatic tap_dr(input logic [511:0] data_in, input int length, output logic [511:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_step(1);
    tap_step(0);
    tap_step(0);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1);
    tap_step(0);
  endtask

  // Length of the current data register: a one pushed behind enough zeros to flush it
  task automatic tap_dr_length(output int length, input int longest = 40);
    logic bit_out;
    length = -1;
    tap_step(1);
    tap_step(0);
    tap_step(0);
    for (int i = 0; i < longest; i++) tap_cycle(0, 0, bit_out);
    tap_cycle(0, 1, bit_out);
    for (int i = 1; i < longest + 20; i++) begin
      tap_cycle(i == longest + 19, 0, bit_out);
      if (bit_out === 1'b1 && length < 0) length = i;
    end
    tap_step(1);
    tap_step(0);
  endtask

  // Shift group gates

  localparam int GATES_OFF = 0;
  localparam int GATES_FUNC = 1;
  localparam int GATES_TEST = 2;
  int gate_check = GATES_OFF;
  int gate_turn = -1;
  longint shift_gate_cycles = 0;
  longint capture_gate_cycles = 0;
  longint func_gate_cycles = 0;

`ifndef DQM_BENCH_PROBES
  function automatic logic [4:0] group_gates();
    return '1;
  endfunction
`endif

  function automatic void set_gate_check(int mode);
    gate_check = PROBES ? mode : GATES_OFF;
    gate_turn = -1;
  endfunction

  // The enables are read 1 ns before each rising test_clk edge, so they are
  // the values the gate latches hold through that edge. The test drives
  // scan_en 1 ns after a falling edge. Shift is only checked after a capture
  // cycle, because the sequencer has no reset and its turn is unknown before.
  always @(negedge test_clk) begin
    logic [4:0] open;
    #4.0;
    if (gate_check == GATES_TEST) begin
      open = group_gates();
      if (scan_en !== 1'b1) begin
        if (open !== 5'b11111) fail($sformatf("capture: group gates %b, expected every gate open", open));
        capture_gate_cycles++;
        gate_turn = 0;
      end else if (gate_turn >= 0) begin
        if (open !== 5'(1 << gate_turn))
          fail($sformatf("shift: group gates %b, expected group %0d alone", open, gate_turn));
        shift_gate_cycles++;
        gate_turn = (gate_turn + 1) % 5;
      end
    end
  end

  always @(negedge clk) begin
    if (gate_check == GATES_FUNC) begin
      if (group_gates() !== 5'b11111)
        fail($sformatf("functional mode: group gates %b, expected every gate open", group_gates()));
      func_gate_cycles++;
    end
  end

  // Resets

  task automatic core_reset_begin();
    model.core_reset();
    rst_n_settled = 0;
    ingress_state = INGRESS_CLOSED;
    ingress_after_reset = 1;
    rst_n = 0;
    #0.1;
    if (monitor_on && (in_ready !== 0 || tod_ready !== 0 || deq_ready !== 0 || eg_valid !== 0 || drop_valid !== 0))
      fail("core outputs not low right after rst_n was asserted");
    eg_seen = '{default: 0};
    drop_seen = 0;
  endtask

  // Release rst_n and check how the core comes back. Ingress stays closed
  // until software sets CONTROL.ingress_enable.
  task automatic core_reset_end();
    longint start;
    rst_n = 1;
    start = cyc;
    while (!tod_ready) begin
      @(negedge clk);
      if (cyc - start > 4) begin
        fail("tod_ready not high within 4 cycles of the rst_n release");
        break;
      end
    end
    rst_n_settled = 1;
  endtask

  // Sign-off takes twelve runs at most, so some runs hold two tests. The
  // second starts from a core reset with the first one's memories, as the
  // design keeps them, and its watchdog counts from there.
  task automatic next_test();
    core_reset_begin();
    watchdog_start_ns = $realtime;
  endtask

  task automatic bench_start();
    monitor_on = 0;
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    tod_valid = 1;
    #300.0;
    presetn = 1;
    trst_n = 1;
    #20.3;
    monitor_on = 1;
    core_reset_end();
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CONTROL, 32'h0, 32'h1);
    apb_expect(REG_STATUS, 32'h00F, 32'h30F);
    wait_cycles(100);
    apb_write(REG_CONTROL, 32'h1);
  endtask

  // Steady traffic

  function automatic int unsigned now_tod();
    return tod_time;
  endfunction

  // Fill ports with descending deadlines so that every key enters at the head
  task automatic fill_ports(int flows[PORTS], int count, int unsigned top, int spacing);
    for (int k = 0; k < count; k++)
      for (int p = 0; p < PORTS; p++)
        if (flows[p] >= 0) void'(send(flows[p], top - 32'(k * spacing), 64));
    wait_ingress_empty(200000);
  endtask

  `include "dqm_tb_tests.svh"
`ifdef DQM_BENCH_PROBES
  `include "dqm_tb_probes.svh"
`endif

  initial begin
    model = new();
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_flow=%d", model.trace_flow));
    void'($urandom(seed));
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "throughput": test_throughput();
      "random": test_random();
      "apb": test_apb();
      "tap": test_tap();
      "tap_boundary": begin
        test_tap();
        next_test();
        test_boundary();
      end
      "bist": test_bist();
      "reset": test_reset();
      "boundary": test_boundary();
      "full": test_full();
      "time": test_time();
      "rmw": test_rmw();
      "burst": test_burst();
      "walk13": test_walk13();
      "dropstall": test_dropstall();
      "backtoback": test_backtoback();
      "placement": begin
        test_dropstall();
        next_test();
        test_backtoback();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    model.summary();
    finish_bench();
  end

endmodule
