{
  "top": "calcite_rdr",
  "files": [
    "rtl/rdr_pkg.sv",
    "rtl/rdr_clock_gate.sv",
    "rtl/rdr_sram_256x128.sv",
    "rtl/rdr_sram_256x64.sv",
    "rtl/rdr_sram_64x28.sv",
    "rtl/rdr_intake.sv",
    "rtl/rdr_shift_est.sv",
    "rtl/rdr_resampler.sv",
    "rtl/rdr_stack_update.sv",
    "rtl/rdr_detect.sv",
    "rtl/rdr_lane.sv",
    "rtl/rdr_sync_bit.sv",
    "rtl/rdr_reset_sync.sv",
    "rtl/rdr_ingress_framer.sv",
    "rtl/rdr_ingress_station.sv",
    "rtl/rdr_regs.sv",
    "rtl/rdr_axil_slave.sv",
    "rtl/rdr_cand_merge.sv",
    "rtl/calcite_rdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "calcite_rdr_tb",
    "files": [
      "tb/calcite_rdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bubbles",
      "+test=flood",
      "+test=framing",
      "+test=shifts",
      "+test=resets",
      "+test=registers",
      "+test=lanes",
      "+test=saturation",
      "+test=testmode",
      "+test=thresholds"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rdr_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "rtl/macros/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "rtl/macros/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeram7_64x28",
      "model": [
        "rtl/macros/fakeram7_64x28.sv"
      ]
    },
    {
      "name": "rdr_lane",
      "model": [
        "rtl/rdr_lane.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/calcite_rdr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
