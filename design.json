{
  "top": "parkes_ctu",
  "files": [
    "build/eco/rtl/ctu_pkg.sv",
    "build/eco/rtl/ctu_adc_access.sv",
    "build/eco/rtl/ctu_ahb_slave.sv",
    "build/eco/rtl/ctu_arbiter.sv",
    "build/eco/rtl/ctu_clock_gate.sv",
    "build/eco/rtl/ctu_coarse_time.sv",
    "build/eco/rtl/ctu_control.sv",
    "build/eco/rtl/ctu_core_access.sv",
    "build/eco/rtl/ctu_correlator.sv",
    "build/eco/rtl/ctu_divider.sv",
    "build/eco/rtl/ctu_engine.sv",
    "build/eco/rtl/ctu_fit.sv",
    "build/eco/rtl/ctu_front_end.sv",
    "build/eco/rtl/ctu_hit_output.sv",
    "build/eco/rtl/ctu_hit_ram.sv",
    "build/eco/rtl/ctu_interpolator.sv",
    "build/eco/rtl/ctu_point_buffer.sv",
    "build/eco/rtl/ctu_ref_ram.sv",
    "build/eco/rtl/ctu_ref_update.sv",
    "build/eco/rtl/ctu_reference.sv",
    "build/eco/rtl/ctu_regfile.sv",
    "build/eco/rtl/ctu_reset_gen.sv",
    "build/eco/rtl/ctu_reset_sync.sv",
    "build/eco/rtl/ctu_ring_ram.sv",
    "build/eco/rtl/ctu_settings_adc.sv",
    "build/eco/rtl/ctu_settings_core.sv",
    "build/eco/rtl/ctu_sync_bit.sv",
    "build/eco/rtl/ctu_trigger_fifo.sv",
    "build/eco/rtl/ctu_window_fetch.sv",
    "build/eco/rtl/ctu_window_path.sv",
    "build/eco/rtl/parkes_ctu.sv"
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
