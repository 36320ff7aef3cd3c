{
  "top": "mma_top",
  "files": [
    "rtl/mma_lanes_pkg.sv",
    "rtl/mma_pkg.sv",
    "rtl/mma_broadcast.sv",
    "rtl/mma_clock_gate.sv",
    "rtl/mma_issue.sv",
    "rtl/mma_load_stage.sv",
    "rtl/mma_op_queue.sv",
    "rtl/mma_reset_tree.sv",
    "rtl/mma_rf_128x64.sv",
    "rtl/mma_row_mux.sv",
    "rtl/mma_sram_64x256.sv",
    "rtl/mma_status.sv",
    "rtl/mma_store_stage.sv",
    "rtl/mma_tile.sv",
    "rtl/mma_tile_accumulator.sv",
    "rtl/mma_tile_adder.sv",
    "rtl/mma_tile_element.sv",
    "rtl/mma_tile_lane.sv",
    "rtl/mma_top.sv"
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
      "tb/mma_tb.sv"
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
