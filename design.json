{
  "top": "parkes_ctu",
  "files": [
    "rtl/ctu_pkg.sv",
    "rtl/ctu_adc_access.sv",
    "rtl/ctu_ahb_slave.sv",
    "rtl/ctu_arbiter.sv",
    "rtl/ctu_clock_gate.sv",
    "rtl/ctu_coarse_time.sv",
    "rtl/ctu_control.sv",
    "rtl/ctu_core_access.sv",
    "rtl/ctu_correlator.sv",
    "rtl/ctu_divider.sv",
    "rtl/ctu_engine.sv",
    "rtl/ctu_fit.sv",
    "rtl/ctu_front_end.sv",
    "rtl/ctu_hit_output.sv",
    "rtl/ctu_hit_ram.sv",
    "rtl/ctu_interpolator.sv",
    "rtl/ctu_point_buffer.sv",
    "rtl/ctu_ref_ram.sv",
    "rtl/ctu_ref_update.sv",
    "rtl/ctu_reference.sv",
    "rtl/ctu_regfile.sv",
    "rtl/ctu_reset_gen.sv",
    "rtl/ctu_reset_sync.sv",
    "rtl/ctu_ring_ram.sv",
    "rtl/ctu_settings_adc.sv",
    "rtl/ctu_settings_core.sv",
    "rtl/ctu_sync_bit.sv",
    "rtl/ctu_trigger_fifo.sv",
    "rtl/ctu_window_fetch.sv",
    "rtl/ctu_window_path.sv",
    "rtl/parkes_ctu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_adc",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "parkes_ctu_tb",
    "files": [
      "tb/parkes_ctu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=latency",
      "+test=edges",
      "+test=pileup",
      "+test=learn",
      "+test=settings",
      "+test=flood",
      "+test=flood0",
      "+test=registers",
      "+test=disable +then=banks_fifo",
      "+test=adc_sync"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ctu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "event_interval_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
