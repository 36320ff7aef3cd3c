{
  "top": "mma_top",
  "files": [
    "build/mma_top_eco2/src/rtl/mma_pkg.sv",
    "build/mma_top_eco2/src/rtl/mma_broadcast.sv",
    "build/mma_top_eco2/src/rtl/mma_clock_gate.sv",
    "build/mma_top_eco2/src/rtl/mma_issue.sv",
    "build/mma_top_eco2/src/rtl/mma_load_stage.sv",
    "build/mma_top_eco2/src/rtl/mma_op_queue.sv",
    "build/mma_top_eco2/src/rtl/mma_reset_tree.sv",
    "build/mma_top_eco2/src/rtl/mma_rf_128x64.sv",
    "build/mma_top_eco2/src/rtl/mma_row_mux.sv",
    "build/mma_top_eco2/src/rtl/mma_sram_64x256.sv",
    "build/mma_top_eco2/src/rtl/mma_status.sv",
    "build/mma_top_eco2/src/rtl/mma_store_stage.sv",
    "build/mma_top_eco2/src/rtl/mma_tile.sv",
    "build/mma_top_eco2/src/rtl/mma_tile_accumulator.sv",
    "build/mma_top_eco2/src/rtl/mma_tile_adder.sv",
    "build/mma_top_eco2/src/rtl/mma_tile_element.sv",
    "build/mma_top_eco2/src/rtl/mma_tile_lane.sv",
    "build/mma_top_eco2/src/rtl/mma_top.sv"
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
    "top": "mma_tb",
    "files": [
      "build/mma_top_eco2/src/tb/mma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=mix_compute +seed=1",
      "+test=mix_control +seed=2",
      "+test=arith",
      "+test=order",
      "+test=stall",
      "+test=burst +then=store_stream",
      "+test=override",
      "+test=reset +seed=3",
      "+test=reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=latency +then=load_stream",
      "+test=workload",
      "+test=fill"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mma_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "mma_tile"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
