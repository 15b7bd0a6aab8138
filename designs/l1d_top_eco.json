{
  "top": "l1d_top",
  "files": [
    "build/eco/src/rtl/l1d_sync.v",
    "build/eco/src/rtl/l1d_reset_sync.v",
    "build/eco/src/rtl/l1d_secded_enc.v",
    "build/eco/src/rtl/l1d_secded_syndrome.v",
    "build/eco/src/rtl/l1d_secded_correct.v",
    "build/eco/src/rtl/l1d_clock_gate.v",
    "build/eco/src/rtl/l1d_sram_data.v",
    "build/eco/src/rtl/l1d_sram_check.v",
    "build/eco/src/rtl/l1d_march.v",
    "build/eco/src/rtl/l1d_subbank.v",
    "build/eco/src/rtl/l1d_psq.v",
    "build/eco/src/rtl/l1d_part.v",
    "build/eco/src/rtl/l1d_sram_tag.v",
    "build/eco/src/rtl/l1d_regs_core.v",
    "build/eco/src/rtl/l1d_regs_ahb.v",
    "build/eco/src/rtl/l1d_regs_log.v",
    "build/eco/src/rtl/l1d_regs.v",
    "build/eco/src/rtl/l1d_tap.v",
    "build/eco/src/rtl/l1d_test_ctrl.v",
    "build/eco/src/rtl/l1d_tag_pipe.v",
    "build/eco/src/rtl/l1d_valid_bits.v",
    "build/eco/src/rtl/l1d_plru.v",
    "build/eco/src/rtl/l1d_arbiter.v",
    "build/eco/src/rtl/l1d_rmw_sched.v",
    "build/eco/src/rtl/l1d_fill.v",
    "build/eco/src/rtl/l1d_kill.v",
    "build/eco/src/rtl/l1d_inval.v",
    "build/eco/src/rtl/l1d_init.v",
    "build/eco/src/rtl/l1d_resp.v",
    "build/eco/src/rtl/l1d_top.v"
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
      "build/eco/src/tb/l1d_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
    "config": "tools/eco.mk",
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
