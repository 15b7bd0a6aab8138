{
  "top": "l1d_top",
  "files": [
    "rtl/l1d_sync.v",
    "rtl/l1d_reset_sync.v",
    "rtl/l1d_secded_enc.v",
    "rtl/l1d_secded_syndrome.v",
    "rtl/l1d_secded_correct.v",
    "rtl/l1d_clock_gate.v",
    "rtl/l1d_sram_data.v",
    "rtl/l1d_sram_check.v",
    "rtl/l1d_march.v",
    "rtl/l1d_subbank.v",
    "rtl/l1d_psq.v",
    "rtl/l1d_part.v",
    "rtl/l1d_sram_tag.v",
    "rtl/l1d_regs_core.v",
    "rtl/l1d_regs_ahb.v",
    "rtl/l1d_regs_log.v",
    "rtl/l1d_regs.v",
    "rtl/l1d_tap.v",
    "rtl/l1d_test_ctrl.v",
    "rtl/l1d_tag_pipe.v",
    "rtl/l1d_valid_bits.v",
    "rtl/l1d_plru.v",
    "rtl/l1d_arbiter.v",
    "rtl/l1d_rmw_sched.v",
    "rtl/l1d_fill.v",
    "rtl/l1d_kill.v",
    "rtl/l1d_inval.v",
    "rtl/l1d_init.v",
    "rtl/l1d_resp.v",
    "rtl/l1d_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l1d_tb",
    "files": [
      "tb/l1d_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=throughput",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review",
      "+test=ecc +banks=low",
      "+test=ecc +banks=high",
      "+test=tagerr",
      "+test=resets",
      "+test=mbist",
      "+test=ahb",
      "+test=kill_queue"
    ],
    "seconds": 12
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram7_256x32",
    "l1d_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/top.mk",
    "sdc": [
      "constraints/l1d_top_func.sdc"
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
