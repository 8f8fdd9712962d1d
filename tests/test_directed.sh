#!/usr/bin/env bash
# Runs the directed cases of tests/directed/ with the bench on rtl/, where each must pass, and on
# one-line mutants of rtl/, each of which must fail its run with the error named in the table.
set -uo pipefail

cd "$(dirname "$0")/.."

build_dir=build/directed_test
rm -rf "$build_dir"
mkdir -p "$build_dir"

runs=()
for file in tests/directed/*.hex; do
  [ -f "$file" ] && runs+=("$(basename "$file" .hex)")
done
if [ ${#runs[@]} -eq 0 ]; then
  echo "FAIL no directed cases in tests/directed"
  exit 1
fi

if ! tests/run_bench.sh --build "$build_dir/good" --cases tests/directed "${runs[@]}" > "$build_dir/good.log" 2>&1; then
  cat "$build_dir/good.log"
  echo "FAIL the directed cases do not pass on rtl/"
  exit 1
fi
cat "$build_dir/good.log"

# MUTANTS
# NAME|FILE|LINE BEFORE|OLD LINE|NEW LINE|RUN|EXPECTED ERROR
# The mutant replaces the one line of FILE that equals OLD LINE and follows LINE BEFORE.
mutants=(
  "capture_ready_kept|top_ring_node.sv|        capture_busy <= 1'b1;|        capture_ready <= 1'b0;|        ;|capture_reset|RING_READ: address 10 read 0x5 under mask 0xffffffff, expected 0x1"
)
status=0
for entry in "${mutants[@]}"; do
  IFS='|' read -r name file before old new run expected <<< "$entry"
  cp -r rtl "$build_dir/rtl_$name"
  python3 - "$build_dir/rtl_$name/$file" "$before" "$old" "$new" <<'PY'
import sys
path, before, old, new = sys.argv[1:5]
lines = open(path).read().split("\n")
hits = [i for i, line in enumerate(lines) if line == old and i > 0 and lines[i - 1] == before]
if len(hits) != 1:
    sys.exit(f"{len(hits)} places for the mutant in {path}, expected 1")
lines[hits[0]] = new
open(path, "w").write("\n".join(lines))
PY
  [ $? -eq 0 ] || { echo "FAIL mutant $name could not be made"; status=1; continue; }
  diff "rtl/$file" "$build_dir/rtl_$name/$file"
  if tests/run_bench.sh --rtl "$build_dir/rtl_$name" --build "$build_dir/bad_$name" --cases tests/directed "$run" \
      > "$build_dir/bad_$name.log" 2>&1; then
    echo "FAIL the directed run $run passed on mutant $name"
    status=1
  elif ! grep -q "^ERROR $run op [0-9]* $expected" "$build_dir/bad_$name/$run.log"; then
    grep -m 3 "^ERROR" "$build_dir/bad_$name/$run.log"
    echo "FAIL mutant $name failed, but not with: $expected"
    status=1
  else
    grep -m 2 "^ERROR" "$build_dir/bad_$name/$run.log"
    echo "PASS the directed run $run fails on mutant $name"
  fi
done
exit $status
