#!/usr/bin/env bash
set -euo pipefail

proof=$1
out=$(mkdir -p "$2" && cd "$2" && pwd)
fault=${3:-}
root=$(cd "$(dirname "$0")/../.." && pwd)

# SOURCE COPY
tree=$out/tree
rm -rf "$tree"
mkdir -p "$tree/rtl" "$tree/tests/formal"
cp "$root"/rtl/*.sv "$tree/rtl/"
cp "$root"/tests/formal/*.sv "$root"/tests/formal/*.sby "$tree/tests/formal/"

# PLANTED FAULT
# The fault goes in before the mutant copies are built, so that a fault in a
# mutated source reaches its copy as well.
expect=PASS
if [[ -n $fault ]]; then
  patch -s -p1 -d "$tree" < "$root/tests/formal/faults/$fault.patch"
  expect=FAIL
fi

# MUTANTS
for script in "$root"/tests/formal/mutants/*.sed; do
  name=$(basename "$script" .sed)
  source=${name%.*}
  mutant=$tree/rtl/${source}_${name##*.}.sv
  sed -f "$script" "$tree/rtl/$source.sv" > "$mutant"
  if cmp -s "$tree/rtl/$source.sv" "$mutant"; then
    echo "$proof: mutant $name changes nothing in rtl/$source.sv" >&2
    exit 1
  fi
done

# PROOF
start=$SECONDS
(cd "$tree/tests/formal" && sby -f -d "$out/sby" "$proof.sby") > "$out/sby.log" 2>&1 || true
status=$(cut -d' ' -f1 "$out/sby/status" 2>/dev/null || echo ERROR)
label=$proof${fault:+ with fault $fault}
echo "$label: $status in $((SECONDS - start)) s, expected $expect"
if [[ $status != "$expect" ]]; then
  tail -n 20 "$out/sby.log" >&2
  exit 1
fi
