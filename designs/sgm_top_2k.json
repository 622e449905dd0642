{
  "top": "sgm_top_2k",
  "files": [
    "rtl/sgm_pkg.sv",
    "rtl/sgm_clock_gate.sv",
    "rtl/sgm_sram.sv",
    "rtl/sgm_sync.sv",
    "rtl/sgm_tile.sv",
    "rtl/sgm_tile_cost.sv",
    "rtl/sgm_tile_lowest.sv",
    "rtl/sgm_tile_path.sv",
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
    "rtl/sgm_top_2k.sv"
  ],
  "inc": [
    "rtl"
  ],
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
      "tb/sgm_top_2k/sgm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_2k"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+cases=tests/cases_2k +test=workload",
      "+cases=tests/cases_2k +test=penalties",
      "+cases=tests/cases_2k +test=wide",
      "+cases=tests/cases_2k +test=idle",
      "+cases=tests/cases_2k +test=frames",
      "+cases=tests/cases_2k +test=apb",
      "+cases=tests/cases_2k +test=race",
      "+cases=tests/cases_2k +test=reset_core",
      "+cases=tests/cases_2k +test=reset_apb",
      "+cases=tests/cases_2k +test=reset_both",
      "+cases=tests/cases_2k +test=zero",
      "+cases=tests/cases_2k +test=threshold_z"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sgm_model.py",
  "macros": [
    "fakeram7_256x256",
    "sgm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sgm_top_2k/config.tcl",
    "sdc": [
      "constraints/sgm_top_2k.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
