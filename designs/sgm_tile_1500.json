{
  "top": "sgm_tile",
  "files": [
    "rtl/sgm_pkg.sv",
    "rtl/sgm_clock_gate.sv",
    "rtl/sgm_tile.sv",
    "rtl/sgm_tile_cost.sv",
    "rtl/sgm_tile_lowest.sv",
    "rtl/sgm_tile_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sgm_tb",
    "files": [
      "rtl/sgm_sram.sv",
      "rtl/sgm_sync.sv",
      "rtl/sgm_top.sv",
      "rtl/sgm_top_apb.sv",
      "rtl/sgm_top_choose.sv",
      "rtl/sgm_top_input.sv",
      "rtl/sgm_top_lowest.sv",
      "rtl/sgm_top_minimum.sv",
      "rtl/sgm_top_output.sv",
      "rtl/sgm_top_register_column.sv",
      "rtl/sgm_top_register_file.sv",
      "rtl/sgm_top_reset.sv",
      "rtl/sgm_top_sequencer.sv",
      "rtl/sgm_top_settings.sv",
      "rtl/sgm_top_winner.sv",
      "tb/sgm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=penalties",
      "+test=wide",
      "+test=idle",
      "+test=frames",
      "+test=apb",
      "+test=race",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=zero",
      "+test=threshold_z"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sgm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sgm_tile/config.tcl",
    "sdc": [
      "constraints/sgm_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
