#!/bin/sh
# Four-state simulation of shuksan_ce: no control output may be X or Z after reset.
# Usage, from the project's root: tests/xcheck/run.sh [RTL directory]
set -eu

rtl=${1:-rtl}
build=${XCHECK_BUILD:-build/bench/xcheck}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog

mkdir -p "$build"
rm -f "$build/xcheck.vvp" "$build/compile.log" "$build/xcheck.log"

if ! iverilog -g2012 -DFUNCTIONAL -s shuksan_ce_xcheck -o "$build/xcheck.vvp" \
  "$rtl/ce_pkg.sv" \
  $(ls "$rtl"/*.sv | grep -v '/ce_pkg\.sv$') \
  "$rtl"/ihp/*.sv \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" \
  "$cells/sg13g2_stdcell.v" \
  tests/xcheck/shuksan_ce_xcheck.sv > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "xcheck: compile failed" >&2
  exit 1
fi

vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1 || true
cat "$build/xcheck.log"

if [ "$(tail -n 1 "$build/xcheck.log")" != "XCHECK PASS" ]; then
  echo "xcheck: failed" >&2
  exit 1
fi
