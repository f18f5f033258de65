#!/usr/bin/env bash
# Runs every check of a landing in order and ends with a count line. A step that can't run fails.

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

report() {
  local name=$1 status=$2 seconds=$3
  local log=build/ci/$name.log
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($seconds s), last lines of $log:"
    tail -n 20 "$log" | sed 's/^/      /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
}

# two steps side by side, each on half of the cores; both report the time of the pair
pair() {
  local first=$1 second=$2
  local start=$SECONDS
  eval "${first}_run" > "build/ci/$first.log" 2>&1 &
  local first_pid=$!
  eval "${second}_run" > "build/ci/$second.log" 2>&1 &
  local second_pid=$!
  wait $first_pid
  local first_status=$?
  wait $second_pid
  local second_status=$?
  report "$first" $first_status $((SECONDS - start))
  report "$second" $second_status $((SECONDS - start))
}

# reference model, and its cases as committed
step model make model
step cases git diff --exit-code --stat tests/cases

# benches at both levels, with coverage and mutants, side by side
bench_fcb_part_run() {
  signoff run signoff/fcb_part.toml --only lock,design,bench,coverage,mutants -j 7 --out build/signoff/ci_fcb_part
}
bench_fcb_top_run() {
  signoff run signoff/fcb_top.toml --only lock,design,bench,coverage,mutants -j 7 --out build/signoff/ci_fcb_top
}
pair bench_fcb_top bench_fcb_part

# partition through placement, its floorplan and scan targets, equivalence and early sign-off
step place_fcb_part make place-fcb_part
step check_fcb_part make check-fcb_part
step equiv_fcb_part make equiv-fcb_part
step early_fcb_part make early-fcb_part

# top from its synthesized netlist
step early_fcb_top make early-fcb_top

echo
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
