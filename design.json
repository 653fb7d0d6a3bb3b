{
  "top": "arno_sda",
  "files": [
    "rtl/sda_pkg.sv",
    "rtl/bank_map_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/register_port.sv",
    "rtl/register_file.sv",
    "rtl/sample_input.sv",
    "rtl/satd_lane.sv",
    "rtl/candidate_select.sv",
    "rtl/stats_lane.sv",
    "rtl/stats_pack.sv",
    "rtl/stats_memory.sv",
    "rtl/state_children.sv",
    "rtl/carry_save_tree.sv",
    "rtl/tree_walker.sv",
    "rtl/split_evaluator.sv",
    "rtl/cost_bank.sv",
    "rtl/tree_output.sv",
    "rtl/arno_sda.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arno_sda_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/sda_tb_pkg.sv",
      "tb/arno_sda_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=backpressure +seed=2",
      "+test=flat +seed=4",
      "+test=registers +seed=6",
      "+test=tree_format +seed=8",
      "+test=rst_stream +seed=3",
      "+test=cfg_reset +seed=5",
      "+test=reset_phase +seed=7",
      "+test=both_resets +seed=9 +verilator+rand+reset+2",
      "+test=early_term +seed=7",
      "+test=saturation +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sda_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "ctu_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}