#!/usr/bin/env bash
set -u

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../.." && pwd)"
design="$1"
build="$2"
shift 2
netlists=("$@")
threads="${THREADS:-4}"
seeds="${SEEDS:-1 2}"
lib_dir="${CELL_LIB_DIR:-/opt/orfs/flow/platforms/asap7/lib/NLDM}"

# The top's own chains may be no longer than the longest lane chain, which sets the shift time.
limit=()
case "$design" in
  tpf_lane)
    chains="clk_core clk_phy"
    ;;
  bobbin_tpf)
    chains=""
    for lane in 0 1 2 3 4 5 6 7; do
      chains="$chains u_lane$lane:clk_core u_lane$lane:clk_phy"
    done
    chains="$chains clk_core clk_core clk_core clk_core clk_core clk_phy clk_reg"
    limit=(--block-limit)
    ;;
  *)
    echo "FLUSH FAIL: no chain list for $design"
    exit 1
    ;;
esac

mkdir -p "$build"
for netlist in "${netlists[@]}"; do
  if [ ! -f "$netlist" ]; then
    echo "FLUSH FAIL: no netlist $netlist"
    exit 1
  fi
done

# CELL MODELS
# Typical Liberty of both thresholds in use. The clock gate has no function there, so it
# is left out and comes from the project's model.
read_libs=""
for vt in LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    lib="$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* 2>/dev/null | head -n 1)"
    if [ -z "$lib" ]; then
      echo "FLUSH FAIL: no $group $vt Liberty in $lib_dir"
      exit 1
    fi
    read_libs="$read_libs read_liberty -ignore_miss_func $lib;"
  done
done
if ! yosys -q -p "$read_libs write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1; then
  tail -n 20 "$build/cells.log"
  echo "FLUSH FAIL: no cell models"
  exit 1
fi

# FLOPS BY DOMAIN
if ! python3 "$here/chain_flops.py" --top "$design" --chains "$chains" "${limit[@]}" "${netlists[@]}" \
    > "$build/flops.log"; then
  cat "$build/flops.log"
  echo "FLUSH FAIL: the netlist's scan flops do not match the chains"
  exit 1
fi
grep -v "^FLOPS lengths" "$build/flops.log"

# CHAIN TABLE
# With CHAIN_TABLE set, the traced chains must also match the documented table.
if [ -n "${CHAIN_TABLE:-}" ]; then
  if ! python3 "$here/chain_table.py" --table "$CHAIN_TABLE" "$build/flops.log" > "$build/table.log"; then
    cat "$build/table.log"
    echo "FLUSH FAIL: the chains differ from $CHAIN_TABLE"
    exit 1
  fi
  tail -n 1 "$build/table.log"
fi

plusargs=()
index=0
for length in $(sed -n "s/^FLOPS lengths //p" "$build/flops.log"); do
  plusargs+=("+length$index=$length")
  index=$((index + 1))
done

# BUILD
# The clock gate model holds a latch on purpose.
if ! verilator --binary --timing -j "$threads" -O1 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module "${design}_flush_tb" -Mdir "$build/obj" \
    "$build/cells.v" "$repo/models/asap7_icg.v" "$repo/models/fakeregfile_64x64.v" "${netlists[@]}" \
    "$here/scan_flush_driver.sv" "$here/${design}_flush_tb.sv" \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "FLUSH FAIL: the bench does not build"
  exit 1
fi

# RUNS
# Every run starts from a different random state of the flops and sends its own sequence.
# A run passes only with a result line for every chain and no failure line anywhere in its
# log. Shifted flops drive the register files' read enables, so their read check is turned
# off.
failure_lines=(-e "%Fatal" -e "%Error" -e "FLUSH FAIL")
passed=0
failed=0
for seed in $seeds; do
  log="$build/run_seed$seed.log"
  "$build/obj/V${design}_flush_tb" "${plusargs[@]}" +seed="$seed" +verilator+seed+"$seed" \
    +verilator+rand+reset+2 +regfile_unchecked > "$log" 2>&1
  code=$?
  results=$(grep -c "^FLUSH chain [0-9]*: [0-9]* scan flops" "$log")
  if [ "$code" -eq 0 ] && grep -q "^FLUSH PASS" "$log" && [ "$results" -eq "$index" ] \
      && ! grep -q "${failure_lines[@]}" "$log"; then
    passed=$((passed + 1))
    grep -h "^FLUSH chain" "$log" | sed "s/^/seed $seed: /"
  else
    failed=$((failed + 1))
    grep -h "^FLUSH" "$log" | sed "s/^/seed $seed: /"
    grep -h "${failure_lines[@]}" "$log" | grep -v "^FLUSH" | sed "s/^/seed $seed: /"
  fi
done

echo "flush $design: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
