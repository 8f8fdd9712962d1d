#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The partition's sign-off can run on its own ahead of the rest (argument partition), and
# the top's sign-off and every other step follow (argument top). With no argument all run.
part=${1:-all}
out=build/signoff_checks
if [ "$part" != top ]; then
  rm -rf "$out"
fi
mkdir -p "$out"

step() {
  local name=$1
  shift
  echo "== $name"
  "$@" > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
  tail -n 3 "$out/$name.log"
}

# SIGN-OFF COMMAND
# The partition goes first, because the top's levels check reads its verdict. SIGNOFF OPEN
# exits 0, so only a PASS verdict counts here.
case $part in
  partition) levels=lrp_rx ;;
  top) levels=lrp_top ;;
  *) levels="lrp_rx lrp_top" ;;
esac
# A level with no row in runs/signoff.csv is recorded by this run, and compared from then on.
for level in $levels; do
  record=()
  if ! grep -q "^$level," runs/signoff.csv; then
    record=(--record)
  fi
  step "signoff_$level" signoff run "signoff/$level.toml" "${record[@]}"
  if ! tail -n 1 "$out/signoff_$level.log" | grep -q '^SIGNOFF PASS'; then
    echo 1 > "$out/signoff_$level.status"
  fi
done
# The verdict is judged in the summary of the top part, so the make target goes on.
if [ "$part" = partition ]; then
  exit 0
fi
if [ "$part" = top ] && [ ! -f "$out/signoff_lrp_rx.status" ]; then
  echo "FAIL signoff_lrp_rx has not run" >&2
  echo 1 > "$out/signoff_lrp_rx.status"
fi

# SCAN AND RESET
rx_final=$PWD/build/lrp_rx/results/ihp-sg13g2/lrp_rx/trunk/6_final.odb
top_final=$PWD/build/lrp_top/results/ihp-sg13g2/lrp_top/trunk/6_final.odb
step scan_shift_lrp_rx make scan-shift-lrp_rx STAGE_DB=6_final.odb SHIFT_DB=$rx_final
step scan_shift_lrp_top make scan-shift-lrp_top STAGE_DB=6_final.odb SHIFT_DB=$top_final \
  SHIFT_BLOCKS="--block lrp_rx=$rx_final"
step xcheck make xcheck
step clock_roots_lrp_rx make clock-roots-lrp_rx
step clock_roots_lrp_top make clock-roots-lrp_top

# ACROSS THE HIERARCHY
step flat_checks make flat-checks
step hier_check_tests make test-hier-checks

# LAYOUT
step trunk_report_lrp_rx make trunk-report-lrp_rx
step trunk_report_lrp_top make trunk-report-lrp_top
step metal_only_lrp_rx make metal-only-lrp_rx
step metal_only_lrp_top make metal-only-lrp_top
step tm2_spacing make tm2-spacing
step ir_sum make ir-sum

# SUMMARY
failed=0
for status in "$out"/*.status; do
  name=$(basename "$status" .status)
  if [ "$(cat "$status")" = 0 ]; then
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $out/$name.log)"
  fi
done
[ "$failed" -eq 0 ]
