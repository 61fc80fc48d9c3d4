{
  "top": "rdr_lane",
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
    "rtl/rdr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "calcite_rdr_tb",
    "files": [
      "rtl/rdr_reset_sync.sv",
      "rtl/rdr_sync_bit.sv",
      "rtl/rdr_ingress_framer.sv",
      "rtl/rdr_ingress_station.sv",
      "rtl/rdr_regs.sv",
      "rtl/rdr_axil_slave.sv",
      "rtl/rdr_cand_merge.sv",
      "rtl/calcite_rdr.sv",
      "tb/calcite_rdr_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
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
    "data": [
      "tests/cases"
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/rdr_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
