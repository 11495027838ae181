{
  "top": "dsc",
  "files": [
    "rtl/dsc_pkg.sv",
    "rtl/dsc_sync.sv",
    "rtl/dsc_reset_sync.sv",
    "rtl/dsc_clock_gate.sv",
    "rtl/dsc_ring_link.sv",
    "rtl/dsc_ring_core.sv",
    "rtl/dsc_ring.sv",
    "rtl/dsc_cordic.sv",
    "rtl/dsc_walker.sv",
    "rtl/dsc_mapper.sv",
    "rtl/dsc_tags.sv",
    "rtl/dsc_prefetch.sv",
    "rtl/dsc_fill.sv",
    "rtl/dsc_sram_bank.sv",
    "rtl/dsc_banks.sv",
    "rtl/dsc_gather.sv",
    "rtl/dsc_range.sv",
    "rtl/dsc_azimuth.sv",
    "rtl/dsc_elevation.sv",
    "rtl/dsc_sram_weights.sv",
    "rtl/dsc_weights.sv",
    "rtl/dsc_output.sv",
    "rtl/dsc.sv"
  ],
  "inc": [],
  "defines": [
    "DSC_RANGE_LANES=8"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk_in",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsc_tb",
    "files": [
      "tb/dsc_tb.sv",
      "tb/dsc_tb_memory.sv",
      "tb/dsc_tb_voxels.sv",
      "tb/dsc_tb_ring.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cold +seed=11",
      "+test=collide +seed=12",
      "+test=volume_change +seed=13",
      "+test=apex +seed=14",
      "+test=edges +seed=15",
      "+test=backpressure +seed=16",
      "+test=ring +seed=17",
      "+test=core_reset +seed=18",
      "+test=ring_reset +seed=19"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/dsc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dsc8/config.mk",
    "sdc": [
      "constraints/dsc.sdc"
    ]
  },
  "goal": {
    "figure": "resident_lane_cycles_per_voxel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
