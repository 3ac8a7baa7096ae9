#!/usr/bin/env bash
# Normalizer bench runs

set -u

cd "$(dirname "$0")/../.."
root=$PWD

four_state=0
faults=0
design=rtl
only=""
seed=1
jobs=4
rtl_from=""
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) four_state=1 ;;
    --standin) design=standin ;;
    --faults)  design=standin; faults=1 ;;
    --only)    only=",$2,"; shift ;;
    --seed)    seed=$2; shift ;;
    --jobs)    jobs=$2; shift ;;
    --rtl-from) rtl_from=$2; shift ;;
    *)
      echo "usage: tests/bench/run.sh [--four-state] [--standin] [--faults] [--only NAME,...] [--seed N] [--jobs N] [--rtl-from DIR]"
      exit 2 ;;
  esac
  shift
done

period=1.176
out=$root/build/tb/$design
[ -n "$rtl_from" ] && out=$root/build/tb/rtl_from
mkdir -p "$out"

# Runs of each bench, one plusargs entry each
runs=(
  "+test=workload"
  "+test=forward"
  "+test=options"
  "+test=checksum"
  "+test=connections"
  "+test=paws_window"
  "+test=core_reset"
  "+test=ring_reset"
  "+test=ring_access"
  "+test=ring_frames"
  "+test=key_enable"
  "+test=counters"
  "+test=recovery"
)
six_runs=(
  "+test=six_pass"
  "+test=workload"
  "+test=forward"
  "+test=connections"
  "+test=recovery"
)
# The run that the six-slice part's sign-off bench leaves out, on its build
six_left_out=(
  "+test=checksum"
)

# Design sources in the order of the design description
if [ "$design" = standin ]; then
  design_files=(tests/bench/tcpnorm_standin.sv)
else
  mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/tcpnorm.json"))["files"]))' 2>/dev/null)
  [ ${#design_files[@]} -gt 0 ] || design_files=(rtl/*.sv)
  # Read a copy of the RTL in another folder, such as a bad case
  [ -n "$rtl_from" ] && design_files=("${design_files[@]/#/$rtl_from/}")
  design_files=(macros/fakeregfile_128x64.sv "${design_files[@]}")
fi
sources=("${design_files[@]}")
# Every clock gate of the RTL is checked where it stands
[ "$design" = rtl ] && sources+=(tb/tcpnorm_clock_gate_check.sv)

# Sources of the six-slice part, from its own design description
six_sources=("${sources[@]}")
if [ "$design" = rtl ]; then
  mapfile -t six_files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/tcpnorm6.json"))["files"]))' 2>/dev/null)
  if [ ${#six_files[@]} -eq 0 ]; then
    echo "FAIL no file list in designs/tcpnorm6.json"
    exit 1
  fi
  [ -n "$rtl_from" ] && six_files=("${six_files[@]/#/$rtl_from/}")
  six_sources=(macros/fakeregfile_128x64.sv "${six_files[@]}" tb/tcpnorm_clock_gate_check.sv)
fi

selected() {
  [ -z "$only" ] || [[ "$only" == *",${1#+test=},"* ]]
}

# Build one bench in Verilator, in a folder of its own name if given
build_verilator() {
  local top=$1 file=$2 folder=${3:-$1}
  shift 3 2>/dev/null || shift $#
  local files=("${sources[@]}")
  [ $# -gt 0 ] && files=("$@")
  echo "building $folder ($top) in Verilator"
  rm -rf "$out/$folder"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --x-initial unique --x-assign unique -I. --top-module "$top" -j 4 \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/$folder" -o bench \
      "${files[@]}" "$file" > "$out/$folder.build.log" 2>&1; then
    grep -m5 "%Error" "$out/$folder.build.log"
    echo "build of $folder failed, see $out/$folder.build.log"
    return 1
  fi
}

# Verdict of one log: the bench's last line before the simulator's own
verdict() {
  local log=$1
  if grep -q "BENCH FAIL" "$log"; then echo FAIL; return; fi
  if grep -q "%Error\|%Fatal" "$log"; then echo FAIL; return; fi
  local last
  last=$(sed -n '/^- .*: Verilog \$finish\|^- S i m u l a t i o n/q;p' "$log" |
         grep -v "^FIGURE \|^\s*$\|^- " | tail -1)
  [ "$last" = "BENCH PASS" ] && echo PASS || echo FAIL
}

results=()

# One run; prints its line and records the result
run_one() {
  local label=$1 log=$2; shift 2
  local start end rc seconds state first
  start=$(date +%s.%N)
  "$@" > "$log" 2>&1
  rc=$?
  end=$(date +%s.%N)
  state=$(verdict "$log")
  [ $rc -ne 0 ] && state=FAIL
  seconds=$(grep -o "^- Verilator: cpu [0-9.]*" "$log" | awk '{print $4}')
  [ -n "$seconds" ] || seconds=$(echo "$end - $start" | bc)
  first=""
  if [ "$state" = FAIL ]; then
    first=$(grep -m1 "ERROR\|%Error\|BENCH FAIL" "$log" | cut -c1-220)
  fi
  printf '%-4s %-44s %6.2f s  %s\n' "$state" "$label" "$seconds" "$first"
}

run_set() {
  local top=$1 program=$2; shift 2
  local args name
  for args in "$@"; do
    selected "$args" || continue
    name="$top ${args#+}"
    run_one "verilator $name" "$out/$top.${args#+test=}.log" \
      "$program" +verilator+seed+1 $args +seed=$seed +period_ns=$period &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 0.2; done
  done
  wait
}

summary=$out/summary.txt
: > "$summary"

if build_verilator tcpnorm_tb tb/tcpnorm_tb.sv; then
  run_set tcpnorm_tb "$out/tcpnorm_tb/bench" "${runs[@]}" | tee -a "$summary"
else
  echo "FAIL verilator tcpnorm_tb build" | tee -a "$summary"
fi

if build_verilator tcpnorm_six_tb tb/tcpnorm_six_tb.sv tcpnorm_six_tb "${six_sources[@]}"; then
  run_set tcpnorm_six_tb "$out/tcpnorm_six_tb/bench" "${six_runs[@]}" | tee -a "$summary"
else
  echo "FAIL verilator tcpnorm_six_tb build" | tee -a "$summary"
fi

# The six-slice part's own bench top, for the run its sign-off leaves out
if [ "$design" = rtl ]; then
  if build_verilator tcpnorm_tb tb/tcpnorm6_tb.sv tcpnorm6_tb "${six_sources[@]}"; then
    run_set tcpnorm6_tb "$out/tcpnorm6_tb/bench" "${six_left_out[@]}" | tee -a "$summary"
  else
    echo "FAIL verilator tcpnorm6_tb build" | tee -a "$summary"
  fi
fi

# Each stand-in fault must make the runs named beside it fail
if [ $faults -eq 1 ]; then
  fault_runs=(
    "late:workload"
    "leak:core_reset"
    "edge6:core_reset"
    "keep:core_reset"
    "busy:ring_frames"
    "hops:ring_frames,ring_reset"
    "refuse:ring_access"
    "keylo:key_enable"
    "count:counters"
    "pass:six_pass"
  )
  for entry in "${fault_runs[@]}"; do
    fault=${entry%%:*}
    IFS=, read -ra tests <<< "${entry#*:}"
    for test in "${tests[@]}"; do
      top=tcpnorm_tb
      [ "$test" = six_pass ] && top=tcpnorm_six_tb
      log=$out/fault.$fault.$test.log
      "$out/$top/bench" +verilator+seed+1 +test=$test +seed=$seed +standin_fault=$fault \
        +period_ns=$period > "$log" 2>&1
      if [ "$(verdict "$log")" = FAIL ]; then
        printf 'PASS fault %-8s caught by %-12s %s\n' "$fault" "$test" \
          "$(grep -m1 "ERROR" "$log" | cut -c1-160)"
      else
        printf 'FAIL fault %-8s missed by %s\n' "$fault" "$test"
      fi
    done
  done | tee -a "$summary"
fi

if [ $four_state -eq 1 ]; then
  . tools/simulator.sh
  printf '%s\n' +incdir+. "${sources[@]}" tb/tcpnorm_tb.sv > "$out/files.f"
  for args in "${runs[@]}"; do
    selected "$args" || continue
    run_one "four-state tcpnorm_tb ${args#+}" "$out/four_state.${args#+test=}.log" \
      sim_four_state "$out/files.f" tcpnorm_tb "$seed" \
      $args +seed=$seed +period_ns=$period | tee -a "$summary"
  done
  # Registers hold garbage after power-up until the reset has acted
  for args in "${runs[@]}"; do
    selected "$args" || continue
    run_one "four-state tcpnorm_tb ${args#+} random start" "$out/random_start.${args#+test=}.log" \
      sim_random_start "$out/files.f" tcpnorm_tb "$seed" tcpnorm \
      $args +seed=$seed +period_ns=$period | tee -a "$summary"
  done
fi

passed=$(grep -c "^PASS" "$summary")
failed=$(grep -c "^FAIL" "$summary")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
