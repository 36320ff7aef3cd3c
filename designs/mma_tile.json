{
  "top": "mma_tile",
  "files": [
    "rtl/mma_lanes_pkg.sv",
    "rtl/mma_pkg.sv",
    "rtl/mma_clock_gate.sv",
    "rtl/mma_tile_adder.sv",
    "rtl/mma_tile_element.sv",
    "rtl/mma_tile_lane.sv",
    "rtl/mma_tile_accumulator.sv",
    "rtl/mma_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tile_tb",
    "files": [
      "tests/tile/tile_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset +seed=3",
      "+test=override +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mma_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mma_tile/func.sdc"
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
