#!/bin/bash
# Slice unit bench: build with Verilator, run each seed, stop at the first failure.
# Then build again with short idle figures and run the idle case.
# Usage: tests/slice/run.sh [seed..]
# SLICE_HEADERS sets the header count, SLICE_PARSER the parser file, SLICE_RTL
# another RTL folder and SLICE_BUILD another build folder.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${SLICE_RTL:-$root/rtl}
build=${SLICE_BUILD:-$root/build/slice_rtl/bench}
headers=${SLICE_HEADERS:-20000}
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi

# short idle figures, 16 cycles an epoch and 3 epochs to the limit
idle_tick_bits=4
idle_limit=3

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

# build into a folder, with extra Verilator options
build_bench() {
  local folder=$1
  shift
  echo "slice bench: building in ${folder#$root/}"
  mkdir -p "$folder"
  if ! verilator --binary --timing -j 4 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique "$@" \
      --top-module tb_slice --Mdir "$folder" -o tb_slice "${sources[@]}" > "$folder/build.log" 2>&1; then
    grep -m5 "%Error" "$folder/build.log"
    echo "slice bench: build in ${folder#$root/} failed, see $folder/build.log"
    return 1
  fi
}

# run one seed and judge its last word
run_bench() {
  local folder=$1 seed=$2 log=$3
  shift 3
  "$folder/tb_slice" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" "$@" 2>&1 | tee "$log"
  grep -q "^SLICE BENCH PASS" "$log"
}

failed=0

# run the seeds with the released idle figures
if build_bench "$build"; then
  for seed in "${seeds[@]}"; do
    echo "slice bench: seed $seed"
    if ! run_bench "$build" "$seed" "$build/seed_$seed.log" +headers="$headers"; then
      echo "slice bench: seed $seed failed"
      failed=1
      break
    fi
  done
  [ $failed -eq 0 ] && echo "slice bench: all seeds passed"
else
  failed=1
fi

# run the idle case with short figures, in a build of its own
idle_build=${build}_idle
echo "slice bench: idle run, IDLE_TICK_BITS $idle_tick_bits and IDLE_LIMIT $idle_limit"
if build_bench "$idle_build" -DSLICE_IDLE_FIGURES -GIDLE_TICK_BITS=$idle_tick_bits -GIDLE_LIMIT=$idle_limit &&
   run_bench "$idle_build" 1 "$idle_build/idle.log"; then
  echo "slice bench: idle run passed"
else
  echo "slice bench: idle run failed"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "slice bench: FAILED"
  exit 1
fi
echo "slice bench: all runs passed"
