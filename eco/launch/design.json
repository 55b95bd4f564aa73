{
  "top": "riez_rco",
  "files": [
    "build/launch/src/rtl/rco_pkg.sv",
    "build/launch/src/rtl/rco_ahb_slave.sv",
    "build/launch/src/rtl/rco_clock_gate.sv",
    "build/launch/src/rtl/rco_config_receive.sv",
    "build/launch/src/rtl/rco_counters.sv",
    "build/launch/src/rtl/rco_flush_control.sv",
    "build/launch/src/rtl/rco_idle.sv",
    "build/launch/src/rtl/rco_ingress_order.sv",
    "build/launch/src/rtl/rco_ingress_queue.sv",
    "build/launch/src/rtl/rco_launch_arbiter.sv",
    "build/launch/src/rtl/rco_launch_fifo.sv",
    "build/launch/src/rtl/rco_launch_port.sv",
    "build/launch/src/rtl/rco_port_skid.sv",
    "build/launch/src/rtl/rco_reset.sv",
    "build/launch/src/rtl/rco_slice.sv",
    "build/launch/src/rtl/rco_slice_arrival.sv",
    "build/launch/src/rtl/rco_slice_emitter.sv",
    "build/launch/src/rtl/rco_slice_input_buffer.sv",
    "build/launch/src/rtl/rco_slice_intake.sv",
    "build/launch/src/rtl/rco_slice_scan.sv",
    "build/launch/src/rtl/rco_slice_scatter.sv",
    "build/launch/src/rtl/rco_slice_skid.sv",
    "build/launch/src/rtl/rco_slice_sorted.sv",
    "build/launch/src/rtl/rco_sram_256x64.sv",
    "build/launch/src/rtl/rco_sync.sv",
    "build/launch/src/rtl/rco_timeout_tap.sv",
    "build/launch/src/rtl/riez_rco.sv"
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
      "build/launch/src/tb/rco_tb_sram.sv",
      "build/launch/src/tb/fakeram_256x64.sv",
      "build/launch/src/tb/ICGx1_ASAP7_75t_R.sv",
      "build/launch/src/tb/rco_model.sv",
      "build/launch/src/tb/rco_scoreboard.sv",
      "build/launch/src/tb/rco_tb.sv"
    ],
    "inc": [
      "build/launch/src/tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=roundrobin",
      "+test=backpressure +then=mask_change",
      "+test=flush +then=masked_flush",
      "+test=handover",
      "+test=drop",
      "+test=ahb +then=masked_port",
      "+test=reset_traffic",
      "+test=reset_config",
      "+test=reset_counter",
      "+test=slices"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/launch/src/tb/rco_model.sv",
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
