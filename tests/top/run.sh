#!/bin/sh
# Top smoke test: lints the top's RTL, then builds one Verilator bench that runs
# the top with 8 slices and then with 6. The slice is always the stand-in in
# standin/, whose result records what it received, and the six-slice build
# wraps it in the RTL's tcpnorm6_slice. The clock gate comes from
# rtl/ when it exists, else from standin/. TOP_SMOKE_RTL names another RTL
# folder, for example a copy with a fault put in.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${TOP_SMOKE_RTL:-$root/rtl}
out=${TOP_SMOKE_BUILD:-$root/build/top_smoke}
mkdir -p "$out"
echo "top smoke: RTL from $rtl"

gate=$rtl/tcpnorm_clock_gate.sv
if [ ! -f "$gate" ]; then
    gate=$here/standin/tcpnorm_clock_gate.sv
fi
echo "top smoke: clock gate from $gate"

sources="$rtl/tcpnorm.sv $rtl/tcpnorm_ingress.sv $rtl/tcpnorm_return.sv
 $rtl/tcpnorm_offset_gen.sv $rtl/tcpnorm_ring_node.sv $rtl/tcpnorm_config.sv
 $rtl/tcpnorm_reset_sync.sv $rtl/tcpnorm_sync.sv $gate"
slice="$here/standin/tcpnorm_slice.sv"
if [ -f "$rtl/tcpnorm6_slice.sv" ]; then
    slice="$slice $rtl/tcpnorm6_slice.sv"
fi

echo "top smoke: lint"
for slices in 8 6; do
    verilator --lint-only -Wall --top-module tcpnorm -GNUM_SLICES="$slices" \
        $sources $slice
done

# Compile the model's C++ with -O1. The ring node sweeps run about nine
# times faster than at -O0, for ten seconds more of build.
echo "top smoke: building the bench"
if ! verilator --binary --timing -O0 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module tb_top_pair --Mdir "$out/obj" -o tb_top_pair \
        $sources $slice "$here/tb_top.sv" "$here/tb_top_pair.sv" \
        > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "top smoke: build failed, see $out/build.log"
    exit 1
fi

echo "top smoke: running"
status=0
"$out/obj/tb_top_pair" > "$out/run.log" 2>&1 || status=$?
sed 's/^/  /' "$out/run.log"
if [ $status -ne 0 ] || ! grep -qx 'TOP SMOKE PASS' "$out/run.log"; then
    echo "top smoke: FAIL"
    exit 1
fi
echo "top smoke: PASS"
