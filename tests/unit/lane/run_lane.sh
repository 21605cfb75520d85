#!/usr/bin/env bash
set -u

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$repo/build/rtl_lane/unit}"
rtl="${RTL_DIR:-$repo/rtl}"
models="${MODEL_DIR:-$repo/models}"
threads="${THREADS:-4}"

mkdir -p "$build"

sources=(
  "$rtl/tpf_sync.sv"
  "$rtl/tpf_clock_gate.sv"
  "$rtl/tpf_sram_64x64.sv"
  "$rtl/tpf_lane_crc.sv"
  "$rtl/tpf_lane_desc_fifo.sv"
  "$rtl/tpf_lane_buffer.sv"
  "$rtl/tpf_lane_framer.sv"
  "$rtl/tpf_lane_encoder.sv"
  "$rtl/tpf_lane_scrambler.sv"
  "$rtl/tpf_lane_marker.sv"
  "$rtl/tpf_lane_gearbox.sv"
  "$rtl/tpf_lane.sv"
  "$models/fakeregfile_64x64.v"
  "$models/asap7_icg.v"
)

# The clock gate model holds a latch on purpose
if ! verilator --cc --exe --build -j "$threads" -O2 \
    --x-assign unique --x-initial unique \
    -Wno-LATCH -Wno-DECLFILENAME \
    --top-module tpf_lane -Mdir "$build/obj" -o lane_bench \
    "${sources[@]}" "$here/lane_bench.cpp" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "FAIL build"
  exit 1
fi

bench="$build/obj/lane_bench"

# CASES
cases=(
  "name=basic lane=0 seed=1 cycles=60000 write_idle=0.2"
  "name=back_to_back lane=3 seed=2 cycles=40000 frames=full"
  "name=short_lane0 lane=0 seed=3 cycles=40000 frames=short"
  "name=short_lane7 lane=7 seed=4 cycles=40000 frames=short"
  "name=short_lane4 lane=4 seed=5 cycles=40000 frames=short write_idle=0.5"
  "name=fill_words lane=5 seed=6 cycles=20000 frames=full hold_link=3000 expect_words=256"
  "name=fill_gaps lane=1 seed=16 cycles=20000 write_idle=0.3 hold_link=4000"
  "name=fill_full_gaps lane=2 seed=18 cycles=20000 frames=full write_idle=0.5 hold_link=4000"
  "name=fill_descriptors lane=0 seed=7 cycles=20000 frames=tiny hold_link=3000 expect_frames=16"
  "name=fill_empty_frames lane=7 seed=8 cycles=20000 frames=tiny hold_link=3000 expect_frames=16 expect_words=0"
  "name=markers lane=2 seed=9 cycles=40000 am_spacing=45"
  "name=retrain lane=6 seed=10 cycles=60000 drops=5000,17011,30007 am_spacing=700"
  "name=resets lane=1 seed=11 cycles=60000 resets=9000,9400,31013 am_spacing=1000"
  "name=phy_fast lane=3 seed=12 cycles=50000 phy_period=940 frames=full"
  "name=phy_slow lane=4 seed=13 cycles=50000 phy_period=1070 phy_phase=10"
  "name=core_slow lane=7 seed=14 cycles=50000 core_period=1330 frames=short"
  "name=lag_one lane=2 seed=15 cycles=30000 lag=1 frames=full hold_link=2000 expect_words=249"
)

passed=0
failed=0
for args in "${cases[@]}"; do
  name="${args%% *}"
  name="${name#name=}"
  log="$build/$name.log"
  if "$bench" $args +verilator+rand+reset+2 +verilator+seed+7 > "$log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "^(PASS|FAIL|ERROR|INFO)" "$log" | head -n 8
done

# SEQUENCE NUMBER WRAP
# The natural case sends 65,541 stripes through the wrap. The preset cases deposit a number just below
# bit 15 and just below the top, and every broken framer copy must fail one of the cases.
wrap_cases=(
  "natural +stripes=65541"
  "below_bit15 +preset=7ffd +stripes=6"
  "below_top +preset=fffb +stripes=10"
)
broken_framers=(sequence_saturates sequence_15_bits)

build_framer_wrap() {
  local dir="$1"
  local framer="$2"
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module tb_framer_wrap -Mdir "$dir" -o tb_framer_wrap \
    "$here/tb_framer_wrap.sv" "$framer" "$rtl/tpf_lane_crc.sv" > "$dir.log" 2>&1
}

run_framer_wrap() {
  local bench="$1"
  local log="$2"
  shift 2
  timeout 120 "$bench" +verilator+rand+reset+2 +verilator+seed+5 "$@" > "$log" 2>&1
}

if build_framer_wrap "$build/framer_wrap" "$rtl/tpf_lane_framer.sv"; then
  for entry in "${wrap_cases[@]}"; do
    name="${entry%% *}"
    log="$build/framer_wrap_$name.log"
    if run_framer_wrap "$build/framer_wrap/tb_framer_wrap" "$log" ${entry#* } && grep -q "^TEST PASS" "$log"; then
      passed=$((passed + 1))
      echo "PASS sequence wrap $name: $(grep -h "headers checked" "$log")"
    else
      failed=$((failed + 1))
      echo "FAIL sequence wrap $name (log $log)"
      grep -E "ERROR|TEST FAIL" "$log" | head -n 5
    fi
  done
else
  tail -n 30 "$build/framer_wrap.log"
  failed=$((failed + 1))
  echo "FAIL sequence wrap build"
fi

for name in "${broken_framers[@]}"; do
  dir="$build/broken_$name"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$rtl/tpf_lane_framer.sv" "$dir/rtl/"
  if ! patch -s -f -d "$dir" -p1 < "$repo/tests/cases/wrap/$name.patch"; then
    failed=$((failed + 1))
    echo "FAIL broken framer $name: the patch does not apply"
    continue
  fi
  if ! build_framer_wrap "$dir/obj" "$dir/rtl/tpf_lane_framer.sv"; then
    failed=$((failed + 1))
    echo "FAIL broken framer $name: does not build"
    continue
  fi
  # Only a reported miss counts, not a crash or a time-out
  caught=""
  for entry in "${wrap_cases[@]}"; do
    case_name="${entry%% *}"
    log="$dir/$case_name.log"
    run_framer_wrap "$dir/obj/tb_framer_wrap" "$log" ${entry#* }
    if grep -q "^TEST FAIL" "$log"; then
      caught="$caught $case_name"
    fi
  done
  if [ -n "$caught" ]; then
    passed=$((passed + 1))
    echo "PASS broken framer $name rejected by$caught: $(grep -h -m1 ERROR "$dir"/*.log | head -n 1)"
  else
    failed=$((failed + 1))
    echo "FAIL broken framer $name passed every wrap case"
  fi
done

echo "lane unit cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
