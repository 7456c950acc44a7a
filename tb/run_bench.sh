#!/bin/sh
# Builds the top-level testbench and runs the named runs, or all of them.
# Usage: tb/run_bench.sh [run ...]
set -e
cd "$(dirname "$0")/.."

out=build/bench
mkdir -p "$out"

rtl="rtl/lumbyn_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/lumbyn_pkg.sv$')"
files="$rtl sim/fakeram_256x64.v sim/asap7_cells.v model/gfp_model_pkg.sv tb/lumbyn_gfp_tb.sv"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+DEFRAMER_PROBE \
  --timescale 1ns/1ps --top-module lumbyn_gfp_tb \
  -Mdir "$out/obj" -o lumbyn_gfp_tb $files > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  exit 1
}

runs="$*"
if [ -z "$runs" ]; then
  runs="workload term_lanes collisions store_wrap big_frames egress_burst resets errors os_flood ring_regs occ accept_edge"
fi

status=0
for run in $runs; do
  start=$(date +%s.%N)
  "$out/obj/lumbyn_gfp_tb" "+test=$run" +period_ns=0.9412 > "$out/$run.log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -v "^- " "$out/$run.log" | tail -n 1)
  printf '%-14s %6.2f s  %s\n' "$run" "$(echo "$end - $start" | bc)" "$verdict"
  case "$verdict" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
