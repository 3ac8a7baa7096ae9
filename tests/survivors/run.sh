#!/usr/bin/env bash
# Survivor benches of the top
# The argument names the part, tcpnorm (the default) or tcpnorm6.
# SURVIVORS_RTL names another RTL folder, such as a copy with a fault put in,
# and SURVIVORS_BUILD the folder of the build and logs.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
part=${1:-tcpnorm}
case "$part" in
  tcpnorm)
    bench=tcpnorm_survivors_tb
    checkers=(slice_gate_check.sv core_reset_ring_check.sv)
    default_out=build/survivors ;;
  tcpnorm6)
    bench=tcpnorm6_survivors_tb
    checkers=(sram_shadow_check.sv handshake_check.sv slice_gate_check.sv core_reset_ring_check.sv)
    default_out=build/survivors6 ;;
  *)
    echo "survivors: no bench for the part $part"
    echo "SURVIVORS FAIL"
    exit 1 ;;
esac
rtl=$(cd "${SURVIVORS_RTL:-$root/rtl}" && pwd) || { echo "survivors: no RTL folder"; echo "SURVIVORS FAIL"; exit 1; }
out=${SURVIVORS_BUILD:-$root/$default_out}
mkdir -p "$out"
cd "$root"
echo "survivors: RTL from $rtl, build in $out"

# Take the design's files from its description, read from the chosen folder
if ! mapfile -t names < <(python3 -c '
import json, os, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(os.path.basename(name))' "designs/$part.json"); then
  echo "survivors: designs/$part.json could not be read"
  echo "SURVIVORS FAIL"
  exit 1
fi
if [ "${#names[@]}" -eq 0 ]; then
  echo "survivors: designs/$part.json lists no files"
  echo "SURVIVORS FAIL"
  exit 1
fi
sources=(macros/fakeregfile_128x64.sv)
for name in "${names[@]}"; do
  if [ ! -f "$rtl/$name" ]; then
    echo "survivors: $rtl/$name is missing"
    echo "SURVIVORS FAIL"
    exit 1
  fi
  sources+=("$rtl/$name")
done
echo "survivors: ${#names[@]} RTL files and the SRAM macro model"

# Build with the flags of the project's other benches, but without C++
# optimization, since the build takes far longer than the run
echo "survivors: building"
start=$(date +%s)
rm -rf "$out/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique -I"$root" --top-module "$bench" -j 4 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$out/obj" -o bench \
    "${sources[@]}" "${checkers[@]/#/$here/}" "$here/$bench.sv" \
    > "$out/build.log" 2>&1; then
  grep -m5 "%Error" "$out/build.log"
  echo "survivors: build failed, see $out/build.log"
  echo "SURVIVORS FAIL"
  exit 1
fi
built=$(date +%s)
echo "survivors: built in $((built - start)) s"

# Run, showing the bench's lines as they come
# The simulator's own closing lines are kept in the log only.
echo "survivors: running"
stdbuf -oL "$out/obj/bench" +verilator+seed+1 +verilator+quiet +test=survivors +seed=1 2>&1 |
  tee "$out/run.log" | grep --line-buffered -v '^- \|%Fatal\|%Error: .*Verilog \$stop\|^Aborting' | sed -u 's/^/  /'
status=${PIPESTATUS[0]}
finished=$(date +%s)
echo "survivors: ran in $((finished - built)) s, exit status $status"

# Judge the bench's last line before the simulator's own
last=$(grep -v '^- \|%Fatal\|%Error: .*Verilog \$stop\|^Aborting\|^\s*$' "$out/run.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "SURVIVORS PASS" ]; then
  grep -m3 "ERROR" "$out/run.log" | cut -c1-220
  echo "SURVIVORS FAIL"
  exit 1
fi
echo "SURVIVORS PASS"
