#!/bin/bash
# Runs the top-level bench on INPUT_DEPTH 2 and 3. Arguments after the
# options are passed to Verilator (extra files or defines).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/tb_top/depth
tests="workload tlast_every burst bursty link_hold short_frames resets"
depths="2 3"
passed=0
failed=0
mkdir -p "$build"

# BUILD
for depth in $depths; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module bobbin_tpf_tb -Mdir "$build/obj$depth" \
    +define+TPF_TB_DUT=bobbin_tpf_depth +define+TPF_INPUT_DEPTH=$depth \
    tb/tpf_tb_pkg.sv tb/tpf_tb_model_pkg.sv tb/tpf_tb_rx_pkg.sv tb/bobbin_tpf_tb.sv \
    tests/depth/bobbin_tpf_depth.sv rtl/*.sv models/*.v "$@" \
    > "$build/build$depth.log" 2>&1
  if [ ! -x "$build/obj$depth/Vbobbin_tpf_tb" ]; then
    echo "depth $depth: build failed, see $build/build$depth.log"
    failed=$((failed + $(echo $tests | wc -w)))
  fi
done

# RUN
# A run passes only when its last line is BENCH PASS.
seed=1
for depth in $depths; do
  binary="$build/obj$depth/Vbobbin_tpf_tb"
  [ -x "$binary" ] || continue
  for test in $tests; do
    log="$build/depth${depth}_$test.log"
    timeout 300 "$binary" +test=$test +seed=$seed +period_ns=1.0 > "$log" 2>&1
    last=$(grep -v '^- ' "$log" | tail -n 1)
    figures=$(grep '^FIGURE' "$log" | grep -v window | cut -d' ' -f2- | tr '\n' ' ')
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      passed=$((passed + 1))
      echo "PASS depth $depth $test $figures"
    else
      failed=$((failed + 1))
      echo "FAIL depth $depth $test $figures"
      grep ERROR "$log" | head -n 3
    fi
    seed=$((seed + 1))
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
