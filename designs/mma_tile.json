{
  "top": "mma_tile",
  "files": [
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
    "top": "mma_tb",
    "files": [
      "rtl/mma_reset_tree.sv",
      "rtl/mma_sram_64x256.sv",
      "rtl/mma_rf_128x64.sv",
      "rtl/mma_op_queue.sv",
      "rtl/mma_load_stage.sv",
      "rtl/mma_store_stage.sv",
      "rtl/mma_issue.sv",
      "rtl/mma_broadcast.sv",
      "rtl/mma_row_mux.sv",
      "rtl/mma_status.sv",
      "rtl/mma_top.sv",
      "sim/fakeram7_64x256.sv",
      "sim/fakeregfile_128x64.sv",
      "tb/mma_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload"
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
