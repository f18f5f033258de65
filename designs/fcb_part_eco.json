{
  "top": "fcb_part",
  "files": [
    "build/eco/src/rtl/fcb_pkg.sv",
    "build/eco/src/rtl/bist_march.sv",
    "build/eco/src/rtl/bist_engine.sv",
    "build/eco/src/rtl/part_ctrl.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/ring_node.sv",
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
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/chan_acc.sv",
    "build/eco/src/rtl/chan_comb.sv",
    "build/eco/src/rtl/signed_multiplier.sv",
    "build/eco/src/rtl/register_bank.sv",
    "build/eco/src/rtl/synth_ifft.sv",
    "build/eco/src/rtl/synth_fir.sv",
    "build/eco/src/rtl/fcb_part.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fcb_part_tb",
    "files": [
      "build/eco/src/tb/bench_pkg.sv",
      "build/eco/src/tb/ring_host.sv",
      "build/eco/src/tb/stream_check.sv",
      "build/eco/src/tb/fcb_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_clk +verilator+rand+reset+2 +seed=2",
      "+test=reset_ring +verilator+rand+reset+2 +seed=4",
      "+test=ring +seed=6",
      "+test=mbist +verilator+rand+reset+2",
      "+test=mbist_fault +sram_stuck=37,5,0,u_state_l2,u_coef +verilator+rand+reset+2",
      "+test=epochs +seed=8",
      "+test=updates",
      "+test=lost +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/partition.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fcb_part/func.sdc"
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
