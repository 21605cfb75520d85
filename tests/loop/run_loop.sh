#!/usr/bin/env bash
set -u

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../.." && pwd)"
rtl="${1:-$repo/rtl}"
build="${2:-$repo/build/checks/loop}"
threads="${THREADS:-4}"
cycles="${CYCLES:-200000}"

mkdir -p "$build"

sources=("$rtl/tpf_bond_ctrl.sv")
for name in $(python3 -c "import json; print(' '.join(json.load(open('$repo/designs/tpf_lane.json'))['files']))"); do
  sources+=("$rtl/${name#rtl/}")
done

# BUILD
# The clock gate model holds a latch on purpose.
if ! verilator --binary --timing -j "$threads" -O2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module tpf_loop_tb -Mdir "$build/obj" \
    "${sources[@]}" "$repo/models/fakeregfile_64x64.v" "$repo/models/asap7_icg.v" "$here/tpf_loop_tb.sv" \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "LOOP FAIL: the harness does not build"
  exit 1
fi

# RUNS
# Seed, share of frames written straight after the one before, and a lane that takes
# every transfer some clk_core edges after the others (-1 for none). A run passes only
# when it exits 0 and prints its pass line.
passed=0
failed=0
runs=("1 20 -1 0" "2 0 -1 0" "3 50 -1 0" "4 20 5 1" "5 0 0 6" "6 50 7 3")
for run in "${runs[@]}"; do
  set -- $run
  log="$build/run_seed$1.log"
  "$build/obj/Vtpf_loop_tb" +cycles="$cycles" +busy_share="$2" +late_lane="$3" +late_edges="$4" \
    +verilator+seed+"$1" +verilator+rand+reset+2 > "$log" 2>&1
  code=$?
  grep -h "^LOOP distribution" "$log" | sed "s/^/seed $1: /"
  if [ "$code" -eq 0 ] && grep -q "^LOOP PASS" "$log"; then
    passed=$((passed + 1))
    grep -h "^LOOP PASS" "$log" | sed "s/^/seed $1: /"
  else
    failed=$((failed + 1))
    grep -h "ERROR\|LOOP FAIL" "$log" | head -n 4 | sed "s/^/seed $1: /"
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "LOOP PASS: $passed runs of $cycles cycles"
  exit 0
fi
echo "LOOP FAIL: $failed of ${#runs[@]} runs"
exit 1
