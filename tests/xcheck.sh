#!/usr/bin/env bash
# Usage: tests/xcheck.sh [--rtl DIR] [--build DIR]
set -euo pipefail

cd "$(dirname "$0")/.."

rtl_dir=rtl
build_dir=build/xcheck
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$2; shift 2 ;;
    --build) build_dir=$2; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done
rm -rf "$build_dir"
mkdir -p "$build_dir"

# SRAM MODELS
: "${PDK_ROOT:?PDK_ROOT is not set}"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -d "$sram_dir" ] || sram_dir=$PDK_ROOT/libs.ref/sg13g2_sram/verilog
sram_models=(
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)
for model in "${sram_models[@]}"; do
  [ -f "$model" ] || { echo "FAIL missing SRAM model $model"; exit 1; }
done

# MODULES ICARUS CANNOT ELABORATE
# Icarus 13 rejects a loop variable as the index of a two-dimensional packed port. These
# modules are elaborated by Yosys (read_slang, proc) and simulated as its Verilog, in which
# every if and case has become a multiplexer that passes X on from its select.
converted=(top_combiner top_timestamp)
sources=()
for file in "$rtl_dir"/*.sv; do
  module=$(basename "$file" .sv)
  if [[ " ${converted[*]} " == *" $module "* ]]; then
    if ! yosys -q -l "$build_dir/$module.yosys.log" \
        -p "read_slang $rtl_dir/lrp_pkg.sv $rtl_dir/lib_clock_gate.sv tests/models/sg13g2_slgcp_1.v $file --top $module; proc; bwmuxmap; demuxmap; opt_clean; write_verilog -noattr $build_dir/$module.v" \
        > /dev/null 2>&1; then
      echo "FAIL Yosys could not elaborate $module (see $build_dir/$module.yosys.log)"
      exit 1
    fi
    sources+=("$build_dir/$module.v")
  elif [ "$module" != lrp_pkg ]; then
    sources+=("$file")
  fi
done

# BUILD
if ! iverilog -g2012 -DFUNCTIONAL -o "$build_dir/xcheck.vvp" -s xcheck_tb \
    "$rtl_dir/lrp_pkg.sv" "${sources[@]}" "${sram_models[@]}" tests/models/sg13g2_slgcp_1.v \
    tests/xcheck_tb.sv > "$build_dir/build.log" 2>&1; then
  grep -v "sorry: constant selects" "$build_dir/build.log" | head -20
  echo "FAIL Icarus could not build the X check (see $build_dir/build.log)"
  exit 1
fi

# RUNS
status=0
for run in quiet data_x; do
  vvp -n "$build_dir/xcheck.vvp" "+$run" > "$build_dir/$run.log" 2>&1 || true
  echo "$run:"
  grep -v -e "^VCD" -e "\$finish called" -e "^ *Time:" -e "^FATAL" "$build_dir/$run.log" | tail -n 22 || true
  grep -q "^PASS" "$build_dir/$run.log" || status=1
done
exit $status
