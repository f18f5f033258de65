{
  "top": "fcb_top",
  "files": [
    "rtl/fcb_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_dist.sv",
    "rtl/ring_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/scen_dist.sv",
    "rtl/bcast_pipe.sv",
    "rtl/time_base.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/ring_node.sv",
    "rtl/master_regs.sv",
    "rtl/ring_master.sv",
    "rtl/bist_march.sv",
    "rtl/bist_engine.sv",
    "rtl/part_ctrl.sv",
    "rtl/ring_regs.sv",
    "rtl/upd_apply.sv",
    "rtl/shared_port.sv",
    "rtl/mem_64x256.sv",
    "rtl/mem_256x64.sv",
    "rtl/state_port.sv",
    "rtl/ranging_code.sv",
    "rtl/nav_buf.sv",
    "rtl/sine_table.sv",
    "rtl/gain_multiplier.sv",
    "rtl/sig_gen.sv",
    "rtl/chan_acc.sv",
    "rtl/chan_comb.sv",
    "rtl/signed_multiplier.sv",
    "rtl/register_bank.sv",
    "rtl/synth_ifft.sv",
    "rtl/synth_fir.sv",
    "rtl/fcb_part.sv",
    "rtl/out_align.sv",
    "rtl/scan_out_mux.sv",
    "rtl/fcb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.992,
      "target_ns": 0.992
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fcb_top_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/ring_host.sv",
      "tb/stream_check.sv",
      "tb/fcb_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_clk +verilator+rand+reset+2 +seed=3",
      "+test=reset_ring +verilator+rand+reset+2 +seed=5",
      "+test=mbist +verilator+rand+reset+2 +seed=7",
      "+test=mbist_fault +sram_stuck=37,5,0,u_part2.u_coef,u_part5.u_state_l2,u_part5.u_nav +seed=9",
      "+test=navedge",
      "+test=updates",
      "+test=upd_epoch +seed=2",
      "+test=epochs +seed=4",
      "+test=lost +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/partition.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fcb_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fcb_top/func.sdc"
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
