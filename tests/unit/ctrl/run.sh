#!/bin/sh
# unit benches of partition control, ring node and MBIST; run from the repository root
set -e
out=build/ctrl/unit
mkdir -p "$out"
status=0

bench() {
  top=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-UNUSEDPARAM --x-initial unique --x-assign unique \
    --top-module "$top" -Mdir "$out/$top" "$@" > "$out/$top.build.log" 2>&1
  for seed in 1 2 3; do
    if "$out/$top/V$top" +verilator+rand+reset+2 +verilator+seed+$seed > "$out/$top.$seed.log" 2>&1 &&
       tail -n 5 "$out/$top.$seed.log" | grep -q "BENCH PASS"; then
      echo "$top seed $seed: pass"
    else
      echo "$top seed $seed: FAIL (see $out/$top.$seed.log)"
      status=1
    fi
  done
}

bench part_ctrl_tb rtl/fcb_pkg.sv rtl/part_ctrl.sv tests/unit/ctrl/part_ctrl_tb.sv
bench ring_node_tb rtl/fcb_pkg.sv rtl/sync_2ff.sv rtl/ring_node.sv rtl/ring_regs.sv tests/unit/ctrl/ring_node_tb.sv
bench bist_engine_tb rtl/bist_march.sv rtl/bist_engine.sv rtl/clock_gate.sv tests/unit/icg_model.sv rtl/mem_64x256.sv rtl/mem_256x64.sv \
  tests/unit/ctrl/fakeram7_64x256_stuck.sv tests/unit/ctrl/fakeram_256x64_stuck.sv tests/unit/ctrl/bist_engine_tb.sv
bench fcb_part_tb \
  rtl/fcb_pkg.sv rtl/bist_engine.sv rtl/bist_march.sv rtl/chan_acc.sv rtl/chan_comb.sv \
  rtl/clock_gate.sv rtl/fcb_part.sv rtl/gain_multiplier.sv rtl/mem_256x64.sv rtl/mem_64x256.sv \
  rtl/nav_buf.sv rtl/part_ctrl.sv rtl/ranging_code.sv rtl/register_bank.sv rtl/ring_node.sv \
  rtl/ring_regs.sv rtl/shared_port.sv rtl/sig_gen.sv rtl/signed_multiplier.sv rtl/sine_table.sv \
  rtl/state_port.sv rtl/sync_2ff.sv rtl/synth_fir.sv rtl/synth_ifft.sv rtl/upd_apply.sv \
  rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x64.sv tests/unit/icg_model.sv \
  tests/unit/ctrl/fcb_part_tb.sv

exit $status
