#!/bin/sh
# unit benches of the two SRAM wrappers against their release 1.1 copies; run from the repository root.
# "run.sh faults" runs them on each bad copy in tests/faults/mem instead and fails unless every one is caught.
set -u
out=${OUT:-build/mem/unit}
seeds=${SEEDS:-1 2 3}
benches="mem_256x64_tb mem_64x256_tb"
mkdir -p "$out"
status=0

# build bench $1 with the wrappers and SRAM models of $2 into $3
build() {
  size=${1#mem_}
  size=${size%_tb}
  case $size in
    256x64) model=fakeram_256x64 ;;
    64x256) model=fakeram7_64x256 ;;
  esac
  rm -rf "$3/$1"
  verilator --binary --timing -j 2 -Wno-fatal --x-initial unique --x-assign unique --timescale 1ns/1ps \
    -Itests/unit/mem --top-module "$1" -Mdir "$3/$1" \
    "$2/clock_gate.sv" tests/unit/icg_model.sv "$2/models/$model.sv" "$2/mem_$size.sv" \
    "tests/unit/mem/mem_${size}_ungated.sv" "tests/unit/mem/$1.sv" > "$3/$1.build.log" 2>&1
}

# build the benches of $2 two at a time from the wrappers of $1, into $3; lists those that do not build
build_all() {
  pids=""
  for bench in $2; do
    build "$bench" "$1" "$3" &
    pids="$pids $bench:$!"
  done
  broken=""
  for entry in $pids; do
    wait "${entry#*:}" || broken="$broken ${entry%%:*}"
  done
  echo "$broken"
}

# run bench $1 built in $2 with seed $3, leaving its log in $2
run() {
  timeout 120 "$2/$1/V$1" +verilator+rand+reset+2 +verilator+seed+$3 > "$2/$1.$3.log" 2>&1
  tail -n 6 "$2/$1.$3.log" | grep -q "^BENCH PASS$"
}

case ${1:-} in
  "")
    broken=$(build_all rtl "$benches" "$out")
    for bench in $benches; do
      for seed in $seeds; do
        case " $broken " in
          *" $bench "*)
            echo "$bench seed $seed: FAIL (does not build, see $out/$bench.build.log)"
            status=1 ;;
          *)
            if run "$bench" "$out" "$seed"; then
              echo "$bench seed $seed: pass"
            else
              echo "$bench seed $seed: FAIL (see $out/$bench.$seed.log)"
              status=1
            fi ;;
        esac
      done
    done ;;

  faults)
    for patch in tests/faults/mem/*.patch; do
      name=$(basename "$patch" .patch)
      dir=$out/faults/$name
      rm -rf "$dir"
      mkdir -p "$dir"
      cp -r rtl "$dir/"
      if ! patch -d "$dir" -p1 --quiet --no-backup-if-mismatch < "$patch" > "$dir/patch.log" 2>&1; then
        echo "$name: FAIL (does not apply, see $dir/patch.log)"
        status=1
        continue
      fi

      # only the benches of the wrappers that the patch changes
      touched=""
      for bench in $benches; do
        size=${bench#mem_}
        if grep -q "^+++ b/rtl/mem_${size%_tb}.sv" "$patch"; then
          touched="$touched $bench"
        fi
      done
      if [ -z "$touched" ]; then
        echo "$name: FAIL (changes neither wrapper)"
        status=1
        continue
      fi

      broken=$(build_all "$dir/rtl" "$touched" "$dir")
      for bench in $touched; do
        caught=0
        for seed in $seeds; do
          log=$dir/$bench.$seed.log
          case " $broken " in
            *" $bench "*)
              echo "$name $bench seed $seed: FAIL (does not build, see $dir/$bench.build.log)"
              status=1
              continue ;;
          esac
          if run "$bench" "$dir" "$seed"; then
            echo "$name $bench seed $seed: not caught"
          elif grep -q "^BENCH FAIL$" "$log"; then
            echo "$name $bench seed $seed: caught, $(grep "^errors:" "$log")"
            caught=1
          else
            echo "$name $bench seed $seed: FAIL (run broke off, see $log)"
            status=1
          fi
        done
        if [ $caught -eq 0 ]; then
          echo "$name $bench: FAIL (no seed catches the patch)"
          status=1
        fi
      done
    done ;;

  *)
    echo "usage: $0 [faults]" >&2
    exit 2 ;;
esac

exit $status
