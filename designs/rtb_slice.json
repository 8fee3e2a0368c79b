{
  "top": "rtb_slice",
  "files": [
    "rtl/rtb_pkg.sv",
    "rtl/rtb_arm_queue.sv",
    "rtl/rtb_clock_gate.sv",
    "rtl/rtb_desc_alloc.sv",
    "rtl/rtb_desc_table.sv",
    "rtl/rtb_ingress.sv",
    "rtl/rtb_payload_ring.sv",
    "rtl/rtb_regfile_64x64.sv",
    "rtl/rtb_release.sv",
    "rtl/rtb_replay_fifo.sv",
    "rtl/rtb_retransmit.sv",
    "rtl/rtb_round_robin.sv",
    "rtl/rtb_sb_updater.sv",
    "rtl/rtb_scoreboard.sv",
    "rtl/rtb_slice.sv",
    "rtl/rtb_slice_regs.sv",
    "rtl/rtb_sram_256x128.sv",
    "rtl/rtb_sram_256x64.sv",
    "rtl/rtb_work_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rtb_tb",
    "files": [
      "rtl/rtb_dispatcher.sv",
      "rtl/rtb_egress_arb.sv",
      "rtl/rtb_egress_merge.sv",
      "rtl/rtb_reset_ctrl.sv",
      "rtl/rtb_ring_node.sv",
      "rtl/rtb_skid_buffer.sv",
      "rtl/rtb_sram_256x32.sv",
      "rtl/rtb_sync.sv",
      "rtl/rtb_timer_wheel.sv",
      "rtl/rtb_top.sv",
      "rtl/rtb_top_regs.sv",
      "model/rtb_model_pkg.sv",
      "tb/rtb_tb.sv",
      "tb/rtb_tb_drivers.svh",
      "tb/rtb_tb_checks.svh",
      "tb/rtb_tb_tests.svh",
      "tb/rtb_tb_tests_more.svh",
      "tb/rtb_tb_tests_close.svh"
    ],
    "inc": [
      "."
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=same_pair",
      "+test=eg_stall",
      "+test=short_pkt",
      "+test=timer",
      "+test=reuse",
      "+test=reopen",
      "+test=core_rst",
      "+test=ring_rst",
      "+test=idle",
      "+test=regs",
      "+test=wrap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rtb_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtb_slice.cfg.tcl",
    "sdc": [
      "flow/rtb_slice.func.sdc",
      "flow/rtb_slice.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
