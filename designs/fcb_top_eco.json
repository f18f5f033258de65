{
  "top": "fcb_top",
  "files": [
    "build/eco/src/rtl/fcb_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_dist.sv",
    "build/eco/src/rtl/ring_reset.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/scen_dist.sv",
    "build/eco/src/rtl/bcast_pipe.sv",
    "build/eco/src/rtl/time_base.sv",
    "build/eco/src/rtl/mbist_ctrl.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/master_regs.sv",
    "build/eco/src/rtl/ring_master.sv",
    "build/eco/src/rtl/bist_march.sv",
    "build/eco/src/rtl/bist_engine.sv",
    "build/eco/src/rtl/part_ctrl.sv",
    "build/eco/src/rtl/ring_regs.sv",
    "build/eco/src/rtl/upd_apply.sv",
    "build/eco/src/rtl/shared_port.sv",
    "build/eco/src/rtl/mem_64x256.sv",
    "build/eco/src/rtl/mem_256x64.sv",
    "build/eco/src/rtl/state_port.sv",
    "build/eco/src/rtl/ranging_code.sv",
    "build/eco/src/rtl/nav_buf.sv",
    "build/eco/src/rtl/sine_table.sv",
    "build/eco/src/rtl/gain_multiplier.sv",
    "build/eco/src/rtl/sig_gen.sv",
    "build/eco/src/rtl/chan_acc.sv",
    "build/eco/src/rtl/chan_comb.sv",
    "build/eco/src/rtl/signed_multiplier.sv",
    "build/eco/src/rtl/register_bank.sv",
    "build/eco/src/rtl/synth_ifft.sv",
    "build/eco/src/rtl/synth_fir.sv",
    "build/eco/src/rtl/fcb_part.sv",
    "build/eco/src/rtl/out_align.sv",
    "build/eco/src/rtl/scan_out_mux.sv",
    "build/eco/src/rtl/fcb_top.sv"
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
      "build/eco/src/tb/bench_pkg.sv",
      "build/eco/src/tb/ring_host.sv",
      "build/eco/src/tb/stream_check.sv",
      "build/eco/src/tb/fcb_top_tb.sv"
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
