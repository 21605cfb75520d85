#!/usr/bin/env bash
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
design="$1"
out="$2"
rtl="${3:-rtl}"
shift 3 2>/dev/null || shift $#
poppy="${POPPY:-poppy}"
threads="${THREADS:-4}"

cd "$root"
mkdir -p "$out"

# FILE LIST
# The design's own files with rtl/ replaced by RTL_DIR, then the macro and clock gate models.
# The lane harness takes its commands from the bonding controller.
list="$out/$design.f"
if ! python3 - "$design" "$rtl" > "$list" <<'PYTHON'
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

missing=$(while read -r name; do [ -f "$name" ] || echo "$name"; done < "$list")
if [ -n "$missing" ]; then
  echo "XCHECK FAIL $design: missing $(echo $missing)"
  exit 1
fi

# RUN
# A run passes only when Poppy exits 0 and the harness prints its pass line.
tag=$(echo "$*" | tr -d '+-' | tr ' =' '_-')
log="$out/${design}${tag:+_$tag}.log"
"$poppy" sim --timescale 1ns/1ps --threads "$threads" -f "$list" "tests/xcheck/${design}_xcheck.sv" \
  --top "${design}_xcheck" "$@" > "$log" 2>&1
code=$?
summary=$(grep -h -o "XCHECK \(PASS\|FAIL\).*" "$log" | tail -n 1)
if [ "$code" -eq 0 ] && [[ "$summary" == "XCHECK PASS"* ]]; then
  echo "$summary"
  exit 0
fi
grep -h "ERROR" "$log" | head -n 3
echo "${summary:-XCHECK FAIL $design: no result line, exit $code, see $log}"
exit 1
