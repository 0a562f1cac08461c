{
  "top": "elr",
  "files": [
    "rtl/elr_sram_256x128.sv",
    "rtl/elr_sram_256x64.sv",
    "rtl/elr_sram_256x32.sv",
    "rtl/elr_sram_64x256.sv",
    "rtl/elr_clock_gate.sv",
    "rtl/elr_ctrl_byte.sv",
    "rtl/elr_link_slice.sv",
    "rtl/elr_ctrl_regs.sv",
    "rtl/elr_desc_queue.sv",
    "rtl/elr_block_sched.sv",
    "rtl/elr_resid_buf.sv",
    "rtl/elr_pos_gen.sv",
    "rtl/elr_csa_reduce.sv",
    "rtl/elr_upsample_lane.sv",
    "rtl/elr_strip_window.sv",
    "rtl/elr_base_fetch.sv",
    "rtl/elr_base_cache.sv",
    "rtl/elr_il_path.sv",
    "rtl/elr_interp_lane.sv",
    "rtl/elr_ref_cache.sv",
    "rtl/elr_miss_sched.sv",
    "rtl/elr_tp_fifo.sv",
    "rtl/elr_tp_walk.sv",
    "rtl/elr_tp_fill.sv",
    "rtl/elr_tp_steps.sv",
    "rtl/elr_tp_path.sv",
    "rtl/elr_fabric_port.sv",
    "rtl/elr_combiner.sv",
    "rtl/elr_bipred_park.sv",
    "rtl/elr_rec_out.sv",
    "rtl/elr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_ctrl",
      "period_ns": 1.418,
      "target_ns": 1.418
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "elr_tb",
    "files": [
      "tb/elr_tb_fabric.sv",
      "tb/elr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +stall=0 +figures",
      "+case=il_offsets +latency_check",
      "+case=edges +ctrl_core_resets=4 +seed=14",
      "+case=ratios +ratio_check +seed=4",
      "+case=bipred_extremes +seed=5",
      "+case=banks +bank_rewrite +seed=6",
      "+case=burst4k +stall=2 +inval_hold +seed=7",
      "+case=small +stall=2 +read_errors=2 +attr_write +seed=8",
      "+case=small +core_resets=2 +short_reset +sweep_status +seed=9",
      "+case=small +ctrl_reset +regtest +seed=10",
      "+case=edges +inval_reset +overlap_resets=2 +cycle_limit=35000 +seed=12",
      "+case=replace +slot_replace +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/elr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bipred_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}