{
  "top": "smb_top",
  "files": [
    "build/eco/source/rtl/smb_pkg.sv",
    "build/eco/source/rtl/smb_clock_gate.sv",
    "build/eco/source/rtl/smb_sync.sv",
    "build/eco/source/rtl/smb_sram_256x64.sv",
    "build/eco/source/rtl/smb_regfile_64x64.sv",
    "build/eco/source/rtl/smb_bf16_round.sv",
    "build/eco/source/rtl/smb_fp_add.sv",
    "build/eco/source/rtl/smb_fp_csa_tree.sv",
    "build/eco/source/rtl/smb_fp_exp.sv",
    "build/eco/source/rtl/smb_fp_exp_table.sv",
    "build/eco/source/rtl/smb_fp_leading_zeros.sv",
    "build/eco/source/rtl/smb_fp_mul.sv",
    "build/eco/source/rtl/smb_fp_prefix_adder.sv",
    "build/eco/source/rtl/smb_fp_recip.sv",
    "build/eco/source/rtl/smb_fp_recip_table.sv",
    "build/eco/source/rtl/smb_stats.sv",
    "build/eco/source/rtl/smb_stats_inflight.sv",
    "build/eco/source/rtl/smb_stats_queue.sv",
    "build/eco/source/rtl/smb_stats_scale.sv",
    "build/eco/source/rtl/smb_stats_sum.sv",
    "build/eco/source/rtl/smb_slice.sv",
    "build/eco/source/rtl/smb_slice_banks.sv",
    "build/eco/source/rtl/smb_slice_lane.sv",
    "build/eco/source/rtl/smb_slice_outbuf.sv",
    "build/eco/source/rtl/smb_slice_records.sv",
    "build/eco/source/rtl/smb_ahb_regs.sv",
    "build/eco/source/rtl/smb_broadcast.sv",
    "build/eco/source/rtl/smb_clear_core.sv",
    "build/eco/source/rtl/smb_clear_fabric.sv",
    "build/eco/source/rtl/smb_core_status.sv",
    "build/eco/source/rtl/smb_gather.sv",
    "build/eco/source/rtl/smb_issue.sv",
    "build/eco/source/rtl/smb_reset_sync.sv",
    "build/eco/source/rtl/smb_stage.sv",
    "build/eco/source/rtl/smb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "smb_tb",
    "files": [
      "build/eco/source/tb/smb_tb_ahb_master.sv",
      "build/eco/source/tb/smb_tb_beat_source.sv",
      "build/eco/source/tb/smb_tb_out_sink.sv",
      "build/eco/source/tb/smb_tb_stat_source.sv",
      "build/eco/source/tb/smb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=eco",
      "+test=random +seed=1 +revision=eco",
      "+test=repeat +revision=eco +cases=repeat_eco",
      "+test=gaps +revision=eco",
      "+test=cold +revision=eco",
      "+test=backpressure +revision=eco",
      "+test=special +revision=eco",
      "+test=ahb +revision=eco",
      "+test=reset_core +revision=eco",
      "+test=reset_fabric +revision=eco",
      "+test=reset_min +seed=3 +revision=eco",
      "+test=protocol +revision=eco +cases=protocol_eco"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/smb_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "smb_stats",
    "smb_slice"
  ],
  "flow": {
    "config": "flow/smb_top/config.mk",
    "sdc": [
      "constraints/smb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_row",
    "claimed": null
  }
}
