#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

make grade > "$out/grade.log" 2>&1 || { echo "grade derivation failed"; cat "$out/grade.log"; exit 1; }

# STEPS
# Each step runs in the background with its own log and status file.
step() {
  local name=$1
  shift
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.status" ) &
}

step unit python3 -m pytest -q tests/test_model.py flow/grade tests/test_power_breakdown.py
step cases python3 model/gen_cases.py --check
step top_function signoff run signoff/lrp_top.toml --only lock,design,bench,coverage,mutants --out build/ci/so_top
step rx_function signoff run signoff/lrp_rx.toml --only lock,design,bench,coverage,mutants --out build/ci/so_rx
step bins tests/run_bins.sh
step xcheck make xcheck test-xcheck
step sram_reset tests/test_sram_reset.sh
step directed tests/test_directed.sh
step layout_checks make test-layout-checks
step report_checks python3 -m pytest -q tests/test_timing_summary.py
step metal_only python3 -m pytest -q tests/test_metal_only.py
rx_db=build/lrp_rx/results/ihp-sg13g2/lrp_rx/base/3_3_place_gp.odb
top_netlist=build/lrp_top/results/ihp-sg13g2/lrp_top/base/1_2_yosys.v
step flow bash -c "set -e
  make gpl-lrp_rx
  make check-lrp_rx STAGE_DB=3_3_place_gp.odb CHECK_FLAGS=--global-placement
  STAGE_DB=3_3_place_gp.odb CHECK_FLAGS=--global-placement python3 tests/test_check_floorplan.py
  make scan-shift-lrp_rx STAGE_DB=3_3_place_gp.odb
  signoff run signoff/lrp_rx.toml --early $rx_db --out build/ci/early_rx
  make synth-lrp_top RX_DB=$PWD/$rx_db
  signoff run signoff/lrp_top.toml --early $top_netlist --out build/ci/early_top"
wait

# SUMMARY
passed=0
failed=0
for status in "$out"/*.status; do
  name=$(basename "$status" .status)
  if [ "$(cat "$status")" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $out/$name.log)"
    tail -n 20 "$out/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
