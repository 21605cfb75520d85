#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_top/unit}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"
cd "$root"

# BUILD
build_bench() {
  local top=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module "$top" -Mdir "$build/$top" -o "$top" \
    "tests/unit/top/$top.sv" "$@" > "$build/$top.build.log" 2>&1
}

failed_builds=0
build_bench tb_regs "$rtl/tpf_regs.sv" "$rtl/tpf_regs_crossing.sv" "$rtl/tpf_regs_counter.sv" \
  "$rtl/tpf_reset_sync.sv" "$rtl/tpf_sync.sv" || { echo "BUILD FAIL tb_regs"; failed_builds=1; }
build_bench tb_stripe_bus "$rtl/tpf_stripe_bus.sv" "$rtl/tpf_clock_gate.sv" models/asap7_icg.v \
  || { echo "BUILD FAIL tb_stripe_bus"; failed_builds=1; }

# Counter wraps, on the design and on each broken counter copy
build_counter_wrap() {
  local dir=$1
  local counter=$2
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module tb_counter_wrap -Mdir "$dir" -o tb_counter_wrap \
    tests/unit/top/tb_counter_wrap.sv "$rtl/tpf_regs.sv" "$rtl/tpf_regs_crossing.sv" "$counter" \
    "$rtl/tpf_reset_sync.sv" "$rtl/tpf_sync.sv" > "$dir.log" 2>&1
}

build_counter_wrap "$build/tb_counter_wrap" "$rtl/tpf_regs_counter.sv" \
  || { echo "BUILD FAIL tb_counter_wrap"; failed_builds=1; }

# The top-level smoke test needs every module of the design
top_built=1
build_bench tb_top "$rtl"/*.sv models/*.v || { echo "BUILD FAIL tb_top"; top_built=0; }

# RUNS
passed=0
failed=0

run_bench() {
  local name=$1
  local top=$2
  shift 2
  local log="$build/$name.log"
  # Every flop starts from a random value
  if timeout 300 "$build/$top/$top" +verilator+rand+reset+2 "$@" > "$log" 2>&1 && grep -q "^TEST PASS" "$log" \
      && ! grep -q "^TEST FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (log $log)"
    grep -E "ERROR|TEST FAIL" "$log" | head -5
  fi
}

if [ "$failed_builds" -eq 0 ]; then
  run_bench stripe_bus_seed1 tb_stripe_bus +verilator+seed+1
  run_bench stripe_bus_seed2 tb_stripe_bus +verilator+seed+2

  # Clock periods in ps: core, phy, reg
  run_bench regs_nominal tb_regs +verilator+seed+11 +core_ps=1000 +phy_ps=1000 +reg_ps=10000
  run_bench regs_offset tb_regs +verilator+seed+12 +core_ps=1013 +phy_ps=987 +reg_ps=9871
  run_bench regs_near tb_regs +verilator+seed+13 +core_ps=1000 +phy_ps=1003 +reg_ps=10000
  run_bench regs_slow_phy tb_regs +verilator+seed+14 +core_ps=800 +phy_ps=1300 +reg_ps=7300
  run_bench regs_slow_reg tb_regs +verilator+seed+15 +core_ps=1250 +phy_ps=950 +reg_ps=13100
  run_bench counter_wrap tb_counter_wrap +verilator+seed+16
else
  failed=$((failed + 1))
fi

if [ "$top_built" -eq 1 ]; then
  run_bench top_smoke tb_top +verilator+seed+21
else
  failed=$((failed + 1))
fi

# BROKEN COUNTERS
# Only a reported miss counts, not a crash or a time-out.
for name in counter_saturates counter_carry_lost; do
  dir="$build/broken_$name"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$rtl/tpf_regs_counter.sv" "$dir/rtl/"
  if ! patch -s -f -d "$dir" -p1 < "tests/cases/wrap/$name.patch"; then
    failed=$((failed + 1))
    echo "FAIL broken counter $name: the patch does not apply"
    continue
  fi
  if ! build_counter_wrap "$dir/obj" "$dir/rtl/tpf_regs_counter.sv"; then
    failed=$((failed + 1))
    echo "FAIL broken counter $name: does not build"
    continue
  fi
  log="$dir/run.log"
  timeout 300 "$dir/obj/tb_counter_wrap" +verilator+rand+reset+2 +verilator+seed+16 > "$log" 2>&1
  if grep -q "^TEST FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS broken counter $name rejected: $(grep -h -m1 ERROR "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL broken counter $name passed the wrap test (log $log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
