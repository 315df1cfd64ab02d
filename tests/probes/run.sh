#!/bin/sh
# Sign-off's bench may not reach inside the design, so the monitors that do
# are bound here, to the same bench and runs.
set -eu

rtl=${1:-rtl}
build=${PROBES_BUILD:-build/bench/probes}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
rm -f "$build"/*.log

# rtl files of the design record, from the chosen directory
files=$(python3 -c '
import json, sys
design = json.load(open("designs/shuksan_ce.json"))
print(" ".join(sys.argv[1] + path[3:] for path in design["files"]))
' "$rtl")

# The bench's main process is one very large coroutine, so the model is
# compiled at -O0 as in tests/traces, which cuts the build from about twelve
# minutes to a few.
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  --top-module shuksan_ce_tb -Mdir "$build/obj" -o bench \
  -I"$rtl" -I"$rtl/ihp" -Itb \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/scan/sg13g2_clock_gates.v \
  $files tb/ring_master.sv tb/shuksan_ce_tb.sv tests/probes/shuksan_ce_probes.sv \
  > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "probes: build failed" >&2
  exit 1
fi

# every run of the design record, as sign-off starts them
failed=0
runs=$(python3 -c '
import json
for plusargs in json.load(open("designs/shuksan_ce.json"))["bench"]["plusargs"]:
    print(plusargs.replace(" ", ","))
')
for run in $runs; do
  name=$(echo "$run" | tr -d '+')
  log="$build/$name.log"
  "$build/obj/bench" +verilator+seed+1 $(echo "$run" | tr ',' ' ') +period_ns=7.142 > "$log" 2>&1 || true
  verdict=$(grep '^BENCH ' "$log" | tail -n 1)
  echo "$name: ${verdict:-no verdict}"
  grep -E '^(ERROR|note:)' "$log" | head -n 5
  if [ "$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
    failed=1
  fi
done

if [ "$failed" != 0 ]; then
  echo "probes: failed" >&2
  exit 1
fi
echo "PROBES PASS"
