{
  "top": "riez_rco",
  "files": [
    "build/metal/src/rtl/rco_pkg.sv",
    "build/metal/src/rtl/rco_ahb_slave.sv",
    "build/metal/src/rtl/rco_clock_gate.sv",
    "build/metal/src/rtl/rco_config_receive.sv",
    "build/metal/src/rtl/rco_counters.sv",
    "build/metal/src/rtl/rco_flush_control.sv",
    "build/metal/src/rtl/rco_idle.sv",
    "build/metal/src/rtl/rco_ingress_order.sv",
    "build/metal/src/rtl/rco_ingress_queue.sv",
    "build/metal/src/rtl/rco_launch_arbiter.sv",
    "build/metal/src/rtl/rco_launch_fifo.sv",
    "build/metal/src/rtl/rco_launch_port.sv",
    "build/metal/src/rtl/rco_port_skid.sv",
    "build/metal/src/rtl/rco_reset.sv",
    "build/metal/src/rtl/rco_slice.sv",
    "build/metal/src/rtl/rco_slice_arrival.sv",
    "build/metal/src/rtl/rco_slice_emitter.sv",
    "build/metal/src/rtl/rco_slice_input_buffer.sv",
    "build/metal/src/rtl/rco_slice_intake.sv",
    "build/metal/src/rtl/rco_slice_scan.sv",
    "build/metal/src/rtl/rco_slice_scatter.sv",
    "build/metal/src/rtl/rco_slice_skid.sv",
    "build/metal/src/rtl/rco_slice_sorted.sv",
    "build/metal/src/rtl/rco_sram_256x64.sv",
    "build/metal/src/rtl/rco_sync.sv",
    "build/metal/src/rtl/rco_timeout_tap.sv",
    "build/metal/src/rtl/riez_rco.sv"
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
      "build/metal/src/tb/rco_tb_sram.sv",
      "build/metal/src/tb/fakeram_256x64.sv",
      "build/metal/src/tb/ICGx1_ASAP7_75t_R.sv",
      "build/metal/src/tb/rco_model.sv",
      "build/metal/src/tb/rco_scoreboard.sv",
      "build/metal/src/tb/rco_tb.sv"
    ],
    "inc": [
      "build/metal/src/tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=roundrobin",
      "+test=backpressure +then=mask_change",
      "+test=flush +then=masked_flush",
      "+test=handover +then=busy_spread",
      "+test=drop +then=busy_mask",
      "+test=ahb +then=masked_port",
      "+test=reset_traffic",
      "+test=reset_config",
      "+test=reset_counter +then=busy_held",
      "+test=slices"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/metal/src/tb/rco_model.sv",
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
