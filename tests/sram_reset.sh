#!/usr/bin/env bash
# Usage: tests/sram_reset.sh [--rtl DIR] [--build DIR]
# Runs tests/sram_reset_tb.sv on the result log and the profile capture of DIR (rtl/).
set -euo pipefail

cd "$(dirname "$0")/.."

rtl_dir=rtl
build_dir=build/sram_reset
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$2; shift 2 ;;
    --build) build_dir=$2; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done
rm -rf "$build_dir"
mkdir -p "$build_dir"

: "${PDK_ROOT:?PDK_ROOT is not set}"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=(
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)
for model in "${sram_models[@]}"; do
  [ -f "$model" ] || { echo "FAIL missing SRAM model $model"; exit 1; }
done

sources=(lrp_pkg lib_clock_gate top_log_ram top_result_log top_capture_ram top_profile_capture)
if ! iverilog -g2012 -DFUNCTIONAL -o "$build_dir/sram_reset.vvp" -s sram_reset_tb \
    $(printf "$rtl_dir/%s.sv " "${sources[@]}") "${sram_models[@]}" tests/models/sg13g2_slgcp_1.v \
    tests/sram_reset_tb.sv > "$build_dir/build.log" 2>&1; then
  head -20 "$build_dir/build.log"
  echo "FAIL Icarus could not build the SRAM reset test (see $build_dir/build.log)"
  exit 1
fi
vvp -n "$build_dir/sram_reset.vvp" > "$build_dir/run.log" 2>&1 || true
grep -m 20 "^FAIL" "$build_dir/run.log" || true
if ! grep -q "^PASS" "$build_dir/run.log" || grep -q "^FAIL" "$build_dir/run.log"; then
  echo "FAIL SRAM reset test (see $build_dir/run.log)"
  exit 1
fi
grep "^PASS" "$build_dir/run.log"
