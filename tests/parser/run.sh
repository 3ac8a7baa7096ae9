#!/usr/bin/env bash
# Option parser unit test in Verilator
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work="$root/build/parser/sim"

# Build the testbench. The C++ is compiled without optimization because the build
# takes far longer than the run, and the folder is kept so that a rerun only rebuilds what changed.
echo "parser test: building in $work"
mkdir -p "$work"
options=(
  --binary --timing --timescale 1ps/1ps
  --build-jobs 4
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
  --top-module tcpnorm_parser_tb
  --Mdir "$work"
  -o parser_tb
)
if ! verilator "${options[@]}" "$root/rtl/tcpnorm_parser.sv" "$here/tcpnorm_parser_tb.sv" > "$work/build.log" 2>&1; then
  cat "$work/build.log"
  echo "FAIL: the testbench did not build"
  exit 1
fi

# Run it and require the pass line
echo "parser test: running"
status=0
"$work/parser_tb" "$@" | tee "$work/run.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -qx "PASS" "$work/run.log"; then
  echo "FAIL: parser test (exit status $status)"
  exit 1
fi
echo "PASS: parser test"
