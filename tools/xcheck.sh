#!/usr/bin/env bash
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
view=rtl
if [ "${1:-}" = "--netlist" ]; then
  view=netlist
  shift
fi
design="$1"
out="$2"
source="${3:-rtl}"
shift 3 2>/dev/null || shift $#
poppy="${POPPY:-poppy}"
threads="${THREADS:-4}"
kit_models="${XCHECK_KIT_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}"

cd "$root"
mkdir -p "$out"
list="$out/$design.$view.f"

# RTL FILE LIST
# The design's own files with rtl/ replaced by SOURCE, then the macro and clock gate models.
# The lane harness takes its commands from the bonding controller.
if [ "$view" = rtl ]; then
  if ! python3 - "$design" "$source" > "$list" <<'PYTHON'
import json
import sys

design, rtl = sys.argv[1], sys.argv[2]
files = json.load(open(f"designs/{design}.json"))["files"]
if design == "tpf_lane":
    files.append("rtl/tpf_bond_ctrl.sv")
for name in files:
    print(rtl + name[len("rtl"):] if name.startswith("rtl/") else name)
PYTHON
  then
    echo "XCHECK FAIL $design: no file list from designs/$design.json"
    exit 1
  fi
  ls models/*.v >> "$list"
  options=()
fi

# NETLIST FILE LIST
# SOURCE is a colon-separated list of netlists. The kit's cell models are copied with the
# netlists' threshold names, less the cells that models/ replaces.
if [ "$view" = netlist ]; then
  IFS=: read -r -a netlists <<< "$source"
  for name in "${netlists[@]}"; do
    if [ ! -f "$name" ]; then
      echo "XCHECK FAIL $design: missing netlist $name"
      exit 1
    fi
  done
  if ! python3 tests/xcheck/kit_cells.py --kit "$kit_models" --models models/*.v \
    --netlists "${netlists[@]}" --out "$out/cells_$design" > "$out/$design.cells" 2>&1; then
    echo "XCHECK FAIL $design: no cell models, $(tail -n 1 "$out/$design.cells")"
    exit 1
  fi
  {
    printf '%s\n' "${netlists[@]}"
    if [ "$design" = tpf_lane ]; then
      echo rtl/tpf_bond_ctrl.sv
    fi
    cat "$out/$design.cells"
    ls models/*.v
  } > "$list"
  options=(-nospecify -D XCHECK_NETLIST)
fi

missing=$(while read -r name; do [ -f "$name" ] || echo "$name"; done < "$list")
if [ -n "$missing" ]; then
  echo "XCHECK FAIL $design: missing $(echo $missing)"
  exit 1
fi

# RUN
# A run passes only when Poppy exits 0 within the time limit and the harness prints its
# pass line.
tag=$(echo "$*" | tr -d '+-' | tr ' =' '_-')
log="$out/${design}_${view}${tag:+_$tag}.log"
timeout "${XCHECK_TIMEOUT:-600}" "$poppy" sim --timescale 1ns/1ps --threads "$threads" "${options[@]}" -f "$list" \
  "tests/xcheck/${design}_xcheck.sv" --top "${design}_xcheck" "$@" > "$log" 2>&1
code=$?
summary=$(grep -h -o "XCHECK \(PASS\|FAIL\).*" "$log" | tail -n 1)
if [ "$code" -eq 0 ] && [[ "$summary" == "XCHECK PASS"* ]]; then
  echo "$summary"
  exit 0
fi
# Each unknown output once, else the first errors
if grep -q "^UNKNOWN" "$log"; then
  grep -h "^UNKNOWN" "$log"
else
  grep -h "ERROR" "$log" | head -n 3
fi
echo "${summary:-XCHECK FAIL $design: no result line, exit $code, see $log}"
exit 1
