#!/bin/bash
# bad copies of the ring node's lost-request logic against both benches; run from the repository root. Every patch here must fail at least one run of some bench. Patch names may be given
# to run only those.
set -u
out=${OUT:-build/faults/ring_node}
jobs=${JOBS:-3}
rm -rf "$out"
mkdir -p "$out"

# design and bench files of one level, with the sources taken from $2
sources() {
  python3 - "$1" "$2" <<'PY'
import json, sys
design = json.load(open(f"designs/{sys.argv[1]}.json"))
files = design["files"] + design["bench"]["files"]
print(" ".join(sys.argv[2] + "/" + f if f.startswith(("rtl/", "tb/")) else f for f in files))
PY
}

runs() {
  python3 -c "import json; print('\n'.join(json.load(open('designs/$1.json'))['bench']['plusargs']))"
}

check() {
  name=$1
  level=$2
  dir=$out/$name
  obj=$dir/$level
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --binary -j 2 --x-initial unique --x-assign unique \
    --top-module "${level}_tb" -Mdir "$obj" -o bench \
    rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x64.sv tests/unit/icg_model.sv \
    $(sources "$level" "$dir/src") > "$obj.build.log" 2>&1 || { echo "$name $level: does not build" > "$obj.result"; return; }
  failed=""
  index=0
  while read -r args; do
    index=$((index + 1))
    # the error limit lets a run go on after the first failure, so that the log lists each check that fails
    timeout 300 "$obj/bench" +verilator+seed+1 +verilator+error+limit+100 $args +period_ns=0.992 \
      > "$obj.$index.log" 2>&1
    if ! tail -n 8 "$obj.$index.log" | grep -q "BENCH PASS"; then
      failed="$failed ${args%% *}"
    fi
  done < <(runs "$level")
  echo "$name $level:${failed:- none}" > "$obj.result"
}

patches=()
for name in "$@"; do
  patches+=("tests/faults/ring_node/$name.patch")
done
if [ ${#patches[@]} -eq 0 ]; then
  patches=(tests/faults/ring_node/*.patch)
fi

for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  mkdir -p "$out/$name"
  mkdir -p "$out/$name/src"
  cp -r rtl tb "$out/$name/src/"
  patch -d "$out/$name/src" -p1 --quiet --no-backup-if-mismatch < "$patch" || { echo "$name: does not apply"; exit 1; }
done

for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  for level in fcb_part fcb_top; do
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
      sleep 2
    done
    check "$name" "$level" &
  done
done
wait

status=0
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  cat "$out/$name/fcb_part.result" "$out/$name/fcb_top.result"
  if grep -q ": none$" "$out/$name/fcb_part.result" && grep -q ": none$" "$out/$name/fcb_top.result"; then
    echo "$name: no run fails"
    status=1
  fi
  if grep -q "does not build" "$out/$name/fcb_part.result" "$out/$name/fcb_top.result"; then
    status=1
  fi
done
exit $status
