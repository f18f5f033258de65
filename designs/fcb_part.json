{
  "top": "fcb_part",
  "files": [
    "rtl/fcb_pkg.sv",
    "rtl/bist_march.sv",
    "rtl/bist_engine.sv",
    "rtl/part_ctrl.sv",
    "rtl/sync_2ff.sv",
    "rtl/ring_node.sv",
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
    "rtl/clock_gate.sv",
    "rtl/chan_acc.sv",
    "rtl/chan_comb.sv",
    "rtl/signed_multiplier.sv",
    "rtl/register_bank.sv",
    "rtl/synth_ifft.sv",
    "rtl/synth_fir.sv",
    "rtl/fcb_part.sv"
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
      "tb/bench_pkg.sv",
      "tb/ring_host.sv",
      "tb/stream_check.sv",
      "tb/fcb_part_tb.sv"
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
