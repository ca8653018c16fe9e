{
  "top": "dqm_top",
  "files": [
    "rtl/common/dqm_sync.sv",
    "rtl/common/dqm_clock_mux.sv",
    "rtl/common/dqm_reset_sync.sv",
    "rtl/common/dqm_clock_gate.sv",
    "rtl/common/dqm_sram_256x32.sv",
    "rtl/common/dqm_sram_256x48.sv",
    "rtl/common/dqm_sram_256x64.sv",
    "rtl/port/dqm_port_bist.sv",
    "rtl/port/dqm_port_cache.sv",
    "rtl/port/dqm_port_drop.sv",
    "rtl/port/dqm_port_egress.sv",
    "rtl/port/dqm_port_inbuf.sv",
    "rtl/port/dqm_port_insert.sv",
    "rtl/port/dqm_port_nodes.sv",
    "rtl/port/dqm_port_renew.sv",
    "rtl/port/dqm_port_tail.sv",
    "rtl/port/dqm_port.sv",
    "rtl/top/dqm_apb_slave.sv",
    "rtl/top/dqm_bist_ctrl.sv",
    "rtl/top/dqm_boundary_input_cell.sv",
    "rtl/top/dqm_boundary_output_cell.sv",
    "rtl/top/dqm_boundary_scan.sv",
    "rtl/top/dqm_clock_reset.sv",
    "rtl/top/dqm_counter_memory.sv",
    "rtl/top/dqm_counters.sv",
    "rtl/top/dqm_dispatcher.sv",
    "rtl/top/dqm_drop_merger.sv",
    "rtl/top/dqm_rate_check.sv",
    "rtl/top/dqm_regs.sv",
    "rtl/top/dqm_shift_sequencer.sv",
    "rtl/top/dqm_tap.sv",
    "rtl/top/dqm_top.sv"
  ],
  "inc": [
    "rtl/port"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dqm_tb",
    "files": [
      "tb/dqm_tb_pkg.sv",
      "tb/dqm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=random",
      "+test=apb",
      "+test=tap_boundary",
      "+test=bist",
      "+test=reset",
      "+test=full",
      "+test=time",
      "+test=rmw",
      "+test=burst",
      "+test=placement"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/dqm_tb_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "dqm_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dqm_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pair",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
