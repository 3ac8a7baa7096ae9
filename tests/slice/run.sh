#!/bin/bash
# Slice unit bench: build with Verilator, run each seed, stop at the first failure.
# Usage: tests/slice/run.sh [seed..]
# SLICE_HEADERS sets the header count, SLICE_PARSER the parser file, SLICE_RTL
# another RTL folder and SLICE_BUILD another build folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${SLICE_RTL:-$root/rtl}
build=${SLICE_BUILD:-$root/build/slice_rtl/bench}
headers=${SLICE_HEADERS:-20000}
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi

# take the real parser once it exists
parser=${SLICE_PARSER:-$rtl/tcpnorm_parser.sv}
if [ ! -f "$parser" ]; then
  parser=$root/tests/slice/parser_standin.sv
fi
echo "slice bench: RTL from ${rtl#$root/}, parser from ${parser#$root/}"

sources=(
  "$rtl/tcpnorm_clock_gate.sv"
  "$rtl/tcpnorm_sram.sv"
  "$root/macros/fakeregfile_128x64.sv"
  "$rtl/tcpnorm_state.sv"
  "$rtl/tcpnorm_rewrite.sv"
  "$parser"
  "$rtl/tcpnorm_slice.sv"
  "$root/tests/slice/tb_slice.sv"
)

echo "slice bench: building in ${build#$root/}"
mkdir -p "$build"
verilator --binary --timing -j 4 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module tb_slice --Mdir "$build" -o tb_slice "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "slice bench: build failed"
  exit 1
}

for seed in "${seeds[@]}"; do
  echo "slice bench: seed $seed"
  log=$build/seed_$seed.log
  "$build/tb_slice" +seed="$seed" +headers="$headers" +verilator+rand+reset+2 +verilator+seed+"$seed" | tee "$log"
  if ! grep -q "^SLICE BENCH PASS" "$log"; then
    echo "slice bench: seed $seed failed"
    exit 1
  fi
done
echo "slice bench: all seeds passed"
