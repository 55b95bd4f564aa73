{
  "top": "riez_rco",
  "files": [
    "rtl/rco_pkg.sv",
    "rtl/rco_ahb_slave.sv",
    "rtl/rco_clock_gate.sv",
    "rtl/rco_config_receive.sv",
    "rtl/rco_counters.sv",
    "rtl/rco_flush_control.sv",
    "rtl/rco_idle.sv",
    "rtl/rco_ingress_order.sv",
    "rtl/rco_ingress_queue.sv",
    "rtl/rco_launch_arbiter.sv",
    "rtl/rco_launch_fifo.sv",
    "rtl/rco_launch_port.sv",
    "rtl/rco_port_skid.sv",
    "rtl/rco_reset.sv",
    "rtl/rco_slice.sv",
    "rtl/rco_slice_arrival.sv",
    "rtl/rco_slice_emitter.sv",
    "rtl/rco_slice_input_buffer.sv",
    "rtl/rco_slice_intake.sv",
    "rtl/rco_slice_scan.sv",
    "rtl/rco_slice_scatter.sv",
    "rtl/rco_slice_skid.sv",
    "rtl/rco_slice_sorted.sv",
    "rtl/rco_sram_256x64.sv",
    "rtl/rco_sync.sv",
    "rtl/rco_timeout_tap.sv",
    "rtl/riez_rco.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rco_tb",
    "files": [
      "tb/rco_tb_sram.sv",
      "tb/fakeram_256x64.sv",
      "tb/ICGx1_ASAP7_75t_R.sv",
      "tb/rco_model.sv",
      "tb/rco_scoreboard.sv",
      "tb/rco_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=roundrobin",
      "+test=backpressure",
      "+test=flush",
      "+test=handover",
      "+test=drop",
      "+test=ahb",
      "+test=reset_traffic",
      "+test=reset_config",
      "+test=reset_counter",
      "+test=slices"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/rco_model.sv",
  "macros": [
    "fakeram_256x64",
    "rco_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/riez_rco.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spread_rate_x1000",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}