#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${PACKER_RTL_DIR:-$root/rtl}
build=${PACKER_BUILD_DIR:-$root/build/rtl_packer}
seed=${1:-1}
here=$root/tests/unit/packer

sources="$here/packer_harness.sv $rtl/tpf_input_buffer.sv $rtl/tpf_frame_packer.sv \
  $rtl/tpf_packer_group_compress.sv $rtl/tpf_packer_align.sv $rtl/tpf_clock_gate.sv $root/models/asap7_icg.v"

failed=0
for depth in 1 2 3; do
  work=$build/depth$depth
  mkdir -p "$work"
  # The kit cell model has a latch and a name of its own
  verilator --cc --exe --build -j 4 -Wall -Wno-DECLFILENAME -Wno-LATCH \
    --x-assign unique --x-initial unique \
    --top-module packer_harness -GDEPTH=$depth \
    --Mdir "$work" -o packer_test \
    $sources "$here/packer_test.cpp" > "$work/build.log" 2>&1 || {
      cat "$work/build.log"
      echo "packer test depth $depth: build failed"
      exit 1
    }
  if ! "$work/packer_test" --depth=$depth --seed=$seed +verilator+rand+reset+2; then
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "packer unit test: $failed of 3 depths failed"
  exit 1
fi
echo "packer unit test: all 3 depths passed"
