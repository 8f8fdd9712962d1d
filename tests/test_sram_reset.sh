#!/usr/bin/env bash
# The SRAM reset test passes on rtl/ and fails on each of two mutants, in which the registers
# that drive the log's port A, or the capture macro, clear asynchronously again.
set -uo pipefail

cd "$(dirname "$0")/.."

build_dir=build/sram_reset_test
rm -rf "$build_dir"
mkdir -p "$build_dir"

if ! tests/sram_reset.sh --build "$build_dir/good" > "$build_dir/good.log" 2>&1; then
  cat "$build_dir/good.log"
  echo "FAIL the SRAM reset test does not pass on rtl/"
  exit 1
fi
grep "^PASS" "$build_dir/good.log"

# MUTANT FILE MARKER EXPECTED-FAILURE
mutants=(
  "log top_result_log.sv writing log\\ macro\\ port\\ A"
  "capture top_profile_capture.sv ram_read capture\\ macro"
)
status=0
for entry in "${mutants[@]}"; do
  eval "set -- $entry"
  name=$1 file=$2 marker=$3 expected=$4
  cp -r rtl "$build_dir/rtl_$name"
  # The synchronous clear ahead of the marker's reset value becomes asynchronous.
  python3 - "$build_dir/rtl_$name/$file" "$marker" <<'PY'
import re, sys
path, marker = sys.argv[1], sys.argv[2]
text = open(path).read()
pattern = re.compile(r"always_ff @\(posedge clk\) begin\n(\s*)if \(!rst_n\) begin\n(\s*)" + marker + " <=")
new, count = pattern.subn(lambda m: "always_ff @(posedge clk or negedge rst_n) begin\n" + m.group(1)
                          + "if (!rst_n) begin\n" + m.group(2) + marker + " <=", text)
if count != 1:
    sys.exit(f"no synchronous clear of {marker} in {path}")
open(path, "w").write(new)
PY
  [ $? -eq 0 ] || { echo "FAIL mutant $name could not be made"; status=1; continue; }
  diff rtl/$file "$build_dir/rtl_$name/$file"
  if tests/sram_reset.sh --rtl "$build_dir/rtl_$name" --build "$build_dir/bad_$name" \
      > "$build_dir/bad_$name.log" 2>&1; then
    echo "FAIL the SRAM reset test passed on mutant $name"
    status=1
  elif ! grep -q "^FAIL $expected changed" "$build_dir/bad_$name.log"; then
    grep -m 3 "^FAIL" "$build_dir/bad_$name.log"
    echo "FAIL mutant $name failed, but not on the $expected"
    status=1
  else
    grep -m 2 "^FAIL $expected changed" "$build_dir/bad_$name.log"
    echo "PASS the SRAM reset test fails on mutant $name"
  fi
done
exit $status
