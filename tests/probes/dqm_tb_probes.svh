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
