#!/usr/bin/env bash
set -u

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$repo/build/bond/unit}"
threads="${THREADS:-4}"
cycles="${CYCLES:-200000}"

mkdir -p "$build"

# BUILD
build_bench() {
  local rtl="$1"
  local dir="$2"
  local lint="$3"
  verilator --cc --exe --build -j "$threads" -O2 $lint \
    --x-assign unique --x-initial unique \
    --top-module tpf_bond_ctrl -Mdir "$dir" -o bond_test \
    "$rtl" "$here/bond_test.cpp" > "$dir.log" 2>&1
}

if ! build_bench "$repo/rtl/tpf_bond_ctrl.sv" "$build/obj" -Wall; then
  tail -n 30 "$build/obj.log"
  echo "FAIL build"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# RUNS ON THE DESIGN
runs=(
  "1 lanes" "2 lanes" "3 lanes" "4 lanes"
  "5 random" "6 random"
  "7 flap" "8 flap" "9 flap"
)
for run in "${runs[@]}"; do
  set -- $run
  log="$build/run_$1_$2.log"
  trace="$build/trace_$1_$2.txt"
  if "$build/obj/bond_test" "$1" "$cycles" "$2" "$trace" +verilator+rand+reset+2 +verilator+seed+"$1" > "$log" 2>&1; then
    echo "PASS seed $1 $2: $(grep -h FIGURE "$log" | tr '\n' ' ')"
    passed=$((passed + 1))
  else
    echo "FAIL seed $1 $2"
    head -n 5 "$log"
    failed=$((failed + 1))
  fi

  # Same decisions as the reference model's command stream
  if python3 "$here/compare_reference.py" "$trace"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# BROKEN COPIES
# Each copy carries one fault, and the bench must reject every one of them.
faults=(
  "pause_period|s/PAUSE_SLOT   = 6'd32/PAUSE_SLOT   = 6'd31/"
  "short_stripe|s/STRIPE_REST  = 6'd33/STRIPE_REST  = 6'd32/"
  "marker_period|s/markers \\& since_marker\\[12\\]/markers \\& since_marker[11]/"
  "any_lane_grant|s/all_ready = \\&stripe_ready_q/all_ready = |stripe_ready_q/"
  "long_training|s/TRAIN_BLOCKS = 7'd64/TRAIN_BLOCKS = 7'd65/"
  "no_settings_gate|s/link_up \\&\\& settings_valid_q/link_up/"
  "exit_in_stripe|s/end else if (stripe_left != 6'd0) begin/end else if (stripe_left != 6'd0 \\&\\& link_up) begin/"
)
for fault in "${faults[@]}"; do
  name="${fault%%|*}"
  edit="${fault#*|}"
  dir="$build/broken_$name"
  mkdir -p "$dir"
  sed "$edit" "$repo/rtl/tpf_bond_ctrl.sv" > "$dir/tpf_bond_ctrl.sv"
  if cmp -s "$dir/tpf_bond_ctrl.sv" "$repo/rtl/tpf_bond_ctrl.sv"; then
    echo "FAIL broken copy $name: the edit matched nothing"
    failed=$((failed + 1))
    continue
  fi
  # A fault can leave a signal unused, which is no reason to reject it.
  if ! build_bench "$dir/tpf_bond_ctrl.sv" "$dir/obj" -Wno-fatal; then
    echo "FAIL broken copy $name: does not build"
    failed=$((failed + 1))
    continue
  fi
  caught=0
  for seed in 1 7; do
    mode=lanes
    if [ "$seed" = 7 ]; then
      mode=flap
    fi
    if ! "$dir/obj/bond_test" "$seed" "$cycles" "$mode" > "$dir/run_$seed.log" 2>&1; then
      caught=1
    fi
  done
  if [ "$caught" = 1 ]; then
    echo "PASS broken copy $name rejected: $(grep -h -m1 ERROR "$dir"/run_*.log | head -n 1)"
    passed=$((passed + 1))
  else
    echo "FAIL broken copy $name passed the bench"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
