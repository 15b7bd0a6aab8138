{
  "top": "l1d_part",
  "files": [
    "rtl/l1d_secded_enc.v",
    "rtl/l1d_secded_syndrome.v",
    "rtl/l1d_secded_correct.v",
    "rtl/l1d_clock_gate.v",
    "rtl/l1d_sram_data.v",
    "rtl/l1d_sram_check.v",
    "rtl/l1d_march.v",
    "rtl/l1d_subbank.v",
    "rtl/l1d_psq.v",
    "rtl/l1d_part.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.9, "target_ns": 0.9}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "l1d_tb",
    "files": [
      "rtl/l1d_sync.v",
      "rtl/l1d_reset_sync.v",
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
      "rtl/l1d_top.v",
      "tb/l1d_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "instance": "dut.u_part0",
    "plusargs": ["+test=throughput", "+test=workload", "+test=random +seed=1", "+test=review", "+test=ecc +banks=low", "+test=ecc +banks=high",
                 "+test=tagerr", "+test=resets", "+test=mbist", "+test=ahb", "+test=kill_queue"]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "tools/part.mk", "sdc": ["constraints/l1d_part.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
