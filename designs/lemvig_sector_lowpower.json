{
  "top": "lemvig_sector",
  "files": [
    "rtl/common/lemvig_pkg.sv",
    "rtl/sector/lemvig_nearest_cluster.sv",
    "rtl/sector/lemvig_sector.sv",
    "rtl/sector/lemvig_sector_lane.sv",
    "rtl/sector/lemvig_track_fit.sv",
    "rtl/sector/lemvig_track_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lemvig_tf_tb",
    "files": [
      "rtl/common/lemvig_clock_mux.sv",
      "rtl/common/lemvig_reset_sync.sv",
      "rtl/common/lemvig_sync.sv",
      "rtl/top/lemvig_axi_interface.sv",
      "eco/revb/rtl/top/lemvig_candidate_stage.sv",
      "rtl/top/lemvig_clock_reset.sv",
      "eco/revb/rtl/top/lemvig_command_engine.sv",
      "eco/revb/rtl/top/lemvig_control.sv",
      "rtl/top/lemvig_duplicate_cancel.sv",
      "rtl/top/lemvig_input_stage.sv",
      "rtl/top/lemvig_mbist.sv",
      "rtl/top/lemvig_muon_output.sv",
      "rtl/top/lemvig_pt_table.sv",
      "rtl/top/lemvig_road_table.sv",
      "rtl/top/lemvig_reset_stage.sv",
      "rtl/top/lemvig_sorter.sv",
      "eco/revb/rtl/top/lemvig_tf.sv",
      "tb/lemvig_model_pkg.sv",
      "tb/lemvig_stimulus_pkg.sv",
      "tb/lemvig_tf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_sector0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1 +second_seed=2",
      "+test=edges",
      "+test=cancel",
      "+test=mbist",
      "+test=ownership",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=realign",
      "+test=disable",
      "+test=registers",
      "+test=quality"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "LEMVIG_REVB"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lemvig_model_pkg.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lemvig_sector_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}