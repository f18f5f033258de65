#!/usr/bin/env bash
# Runs every check of a landing and ends with a count line. A step that can't run fails.

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.log build/ci/*.result
passed=0
failed=0
failures=()

# a step keeps its exit status and seconds beside its log
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  echo "$? $((SECONDS - start))" > "build/ci/$name.result"
}

# A step with no result file was cut short or never started, so it fails.
report() {
  local name=$1
  local log=build/ci/$name.log
  local status=1 time="no result"
  if [ -s "build/ci/$name.result" ]; then
    read -r status seconds < "build/ci/$name.result"
    time="$seconds s"
  fi
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name ($time)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($time), last lines of $log:"
    tail -n 20 "$log" 2> /dev/null | sed 's/^/      /'
  fi
}

step() {
  run_step "$@"
  report "$1"
}

# reference model, and its cases as committed
step model make model
step cases git diff --exit-code --stat tests/cases

# SRAM wrapper unit benches, and their bad copies
step unit_mem sh tests/unit/mem/run.sh
step unit_mem_faults sh tests/unit/mem/run.sh faults

# unit benches of the top's units
step unit_top sh tests/unit/top/run

# endpoint comparison on its committed cases, and on bad ones
step correlation_faults make check-correlation-fault

# boundary clock phase check on bad reports
step phase_faults make check-phase-fault

# benches and layout side by side
# The top bench takes 7 cores. The partition bench and then the partition's chain take the other 8, which
# is what each layout run uses, so the two lanes never ask for more than the machine's 15 cores.
top_lane() {
  run_step bench_fcb_top signoff run signoff/fcb_top.toml --only lock,design,bench,coverage,mutants -j 7 \
    --out build/signoff/ci_fcb_top
}

part_lane() {
  run_step bench_fcb_part signoff run signoff/fcb_part.toml --only lock,design,bench,coverage,mutants -j 8 \
    --out build/signoff/ci_fcb_part
  run_step place_fcb_part make place-fcb_part
  run_step check_fcb_part make check-fcb_part
  run_step equiv_fcb_part make equiv-fcb_part
  run_step early_fcb_part make early-fcb_part EARLY_JOBS=8
  run_step early_fcb_top make early-fcb_top EARLY_JOBS=8
}

top_lane &
part_lane &
wait

for name in bench_fcb_top bench_fcb_part place_fcb_part check_fcb_part equiv_fcb_part early_fcb_part \
    early_fcb_top; do
  report "$name"
done

echo
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
