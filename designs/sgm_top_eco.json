{
  "top": "sgm_top",
  "files": [
    "build/eco/src/rtl/sgm_pkg.sv",
    "build/eco/src/rtl/sgm_clock_gate.sv",
    "build/eco/src/rtl/sgm_sram.sv",
    "build/eco/src/rtl/sgm_sync.sv",
    "build/eco/src/rtl/sgm_tile.sv",
    "build/eco/src/rtl/sgm_tile_cost.sv",
    "build/eco/src/rtl/sgm_tile_lowest.sv",
    "build/eco/src/rtl/sgm_tile_path.sv",
    "build/eco/src/rtl/sgm_top.sv",
    "build/eco/src/rtl/sgm_top_apb.sv",
    "build/eco/src/rtl/sgm_top_choose.sv",
    "build/eco/src/rtl/sgm_top_input.sv",
    "build/eco/src/rtl/sgm_top_lowest.sv",
    "build/eco/src/rtl/sgm_top_minimum.sv",
    "build/eco/src/rtl/sgm_top_output.sv",
    "build/eco/src/rtl/sgm_top_register_column.sv",
    "build/eco/src/rtl/sgm_top_register_file.sv",
    "build/eco/src/rtl/sgm_top_reset.sv",
    "build/eco/src/rtl/sgm_top_sequencer.sv",
    "build/eco/src/rtl/sgm_top_settings.sv",
    "build/eco/src/rtl/sgm_top_winner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sgm_tb",
    "files": [
      "build/eco/src/tb/sgm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+cases=build/eco/src/tests/cases +test=workload",
      "+cases=build/eco/src/tests/cases +test=penalties",
      "+cases=build/eco/src/tests/cases +test=wide",
      "+cases=build/eco/src/tests/cases +test=idle",
      "+cases=build/eco/src/tests/cases +test=frames",
      "+cases=build/eco/src/tests/cases +test=apb",
      "+cases=build/eco/src/tests/cases +test=race",
      "+cases=build/eco/src/tests/cases +test=reset_core",
      "+cases=build/eco/src/tests/cases +test=reset_apb",
      "+cases=build/eco/src/tests/cases +test=reset_both",
      "+cases=build/eco/src/tests/cases +test=zero",
      "+cases=build/eco/src/tests/cases +test=threshold_z"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/model/sgm_model.py",
  "macros": [
    "fakeram7_256x256",
    "sgm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sgm_top/config.tcl",
    "sdc": [
      "constraints/sgm_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
