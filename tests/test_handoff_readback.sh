#!/usr/bin/env bash
set -u -o pipefail

PROJECT=$(cd "$(dirname "$0")/.." && pwd)
HANDOFF_DIR=${HANDOFF_DIR:-$PROJECT/build/handoff}
VIEWS=$HANDOFF_DIR/lrp_rx
TOP_VIEWS=$HANDOFF_DIR/lrp_top
KIT_LIB=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
KIT_LEF=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef
SRAM_LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
STA=${STA:-sta}
OPENROAD=${OPENROAD:-openroad}
WORK=$(mktemp -d "${TMPDIR:-/tmp}/handoff_readback.XXXXXX")
trap 'rm -rf "$WORK"' EXIT
failures=0

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

for file in lrp_rx.v lrp_rx.lef lrp_rx_typ.lib lrp_rx_typ.spef lrp_rx.func.sdc lrp_rx.sdc; do
  if [ ! -f "$VIEWS/$file" ]; then
    echo "TEST HANDOFF READBACK FAIL: missing $VIEWS/$file (make handoff)"
    exit 1
  fi
done
for file in lrp_top.lef lrp_top_typ.lib; do
  if [ ! -f "$TOP_VIEWS/$file" ]; then
    echo "TEST HANDOFF READBACK FAIL: missing $TOP_VIEWS/$file (make handoff)"
    exit 1
  fi
done

# Unloaded drivers that a session reports, 0 when the annotation passed
unannotated() {
  local count
  count=$(grep -oE '[0-9]+ loaded drivers without parasitics' "$1" | head -1 | cut -d' ' -f1)
  echo "${count:-0}"
}

views_session() {
  READBACK_STAGE=views READBACK_CELL=$1 READBACK_TECH_LEF=$KIT_LEF/sg13g2_tech.lef \
    READBACK_CELL_LEFS=$KIT_LEF/sg13g2_stdcell.lef READBACK_LEF=$2 READBACK_LIBS="$3" \
    READBACK_NO_TREE_PATHS=lrp_top READBACK_SUPPLY_LANES=lrp_top \
    "$OPENROAD" -no_init -no_splash -exit -threads 1 "$PROJECT/tests/handoff_readback.tcl" > "$4" 2>&1
}

timing_session() {
  READBACK_STAGE=timing READBACK_CELL=lrp_rx READBACK_CORNER=typ READBACK_MODE=func \
    READBACK_LIBS="$KIT_LIB/sg13g2_stdcell_typ_1p20V_25C.lib $SRAM_LIB/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib" \
    READBACK_NETLIST=$VIEWS/lrp_rx.v READBACK_SPEF=$1 READBACK_SDC=${READBACK_SDC_OVERRIDE:-$VIEWS/lrp_rx.func.sdc} \
    "$STA" -no_init -no_splash -exit -threads 1 "$PROJECT/tests/handoff_readback.tcl" > "$2" 2>&1
}

# SPEF WITH ONE NET REMOVED
# The first net with a driver and a load inside the design is dropped. The hand-off as it
# stands may already miss some annotation, so the bad SPEF must add exactly one driver.
echo "case: SPEF with one net removed"
awk -v removed="$WORK/removed.txt" '
  /^\*D_NET / { if (!done) { holding = 1; block = $0 "\n"; inputs = 0; outputs = 0; next } }
  holding {
    block = block $0 "\n"
    if ($1 == "*I" && $3 == "I") inputs++
    if ($1 == "*I" && $3 == "O") outputs++
    if ($1 == "*END") {
      holding = 0
      if (inputs && outputs) { done = 1; split(block, first, "\n"); print first[1] > removed } else printf "%s", block
    }
    next
  }
  { print }
' "$VIEWS/lrp_rx_typ.spef" > "$WORK/one_net_removed.spef"
if [ ! -s "$WORK/removed.txt" ]; then
  fail "no net with a driver and a load found in $VIEWS/lrp_rx_typ.spef"
else
  echo "removed from the SPEF: $(cat "$WORK/removed.txt")"
  timing_session "$VIEWS/lrp_rx_typ.spef" "$WORK/good.log"
  good_status=$?
  timing_session "$WORK/one_net_removed.spef" "$WORK/bad.log"
  bad_status=$?
  good=$(unannotated "$WORK/good.log")
  bad=$(unannotated "$WORK/bad.log")
  echo "unannotated loaded drivers: $good with the hand-off SPEF, $bad with one net removed"
  grep '^READBACK FAIL' "$WORK/bad.log"
  [ "$bad_status" -ne 0 ] || fail "the read-back passed a SPEF with one net removed"
  [ "$bad" -eq $((good + 1)) ] || fail "expected $((good + 1)) unannotated drivers, the read-back found $bad"
  grep -q '^READBACK \(PASS\|FAIL\)' "$WORK/good.log" || fail "the hand-off session gave no verdict"
  echo "hand-off SPEF session exited with $good_status"
fi

# SDC WITH THE CLOCK ALONE
# Every output port and input-fed register is then unconstrained.
echo "case: SDC with the clock alone"
printf 'create_clock -name clk -period 7.14 [get_ports clk]\nset_propagated_clock [all_clocks]\n' > "$WORK/clock_only.sdc"
READBACK_SDC_OVERRIDE=$WORK/clock_only.sdc timing_session "$VIEWS/lrp_rx_typ.spef" "$WORK/clock_only.log"
clock_only_status=$?
grep '^READBACK FAIL' "$WORK/clock_only.log"
[ "$clock_only_status" -ne 0 ] || fail "the read-back passed an SDC without port delays"
grep -q "READBACK PROBLEM lrp_rx SDC clock_only.sdc: [0-9]* unconstrained endpoints" "$WORK/clock_only.log" \
  || fail "the unconstrained endpoints were not reported"
if [ -f "$WORK/good.log" ] && grep -q "unconstrained endpoints" "$WORK/good.log"; then
  fail "the hand-off SDC itself leaves endpoints unconstrained"
fi

# LIBERTY WITH ONE PIN RENAMED
echo "case: Liberty view with one pin renamed"
sed -e '0,/pin *( *"\?fp_valid"\? *)/s//pin("fp_valid_renamed")/' -e 's/^library *( *lrp_rx_typ *)/library (lrp_rx_renamed)/' \
  "$VIEWS/lrp_rx_typ.lib" > "$WORK/lrp_rx_renamed.lib"
if ! grep -q 'fp_valid_renamed' "$WORK/lrp_rx_renamed.lib" || ! grep -q '^library (lrp_rx_renamed)' "$WORK/lrp_rx_renamed.lib"; then
  fail "no pin fp_valid or library line to rename in $VIEWS/lrp_rx_typ.lib"
else
  views_session lrp_rx "$VIEWS/lrp_rx.lef" "$VIEWS/lrp_rx_typ.lib $WORK/lrp_rx_renamed.lib" "$WORK/views.log"
  views_status=$?
  grep '^READBACK' "$WORK/views.log"
  [ "$views_status" -ne 0 ] || fail "the read-back passed a Liberty view with a renamed pin"
  if grep -q "READBACK PROBLEM lrp_rx Liberty lrp_rx_typ.lib: .*fp_valid" "$WORK/views.log"; then
    fail "the hand-off Liberty view itself is reported without pin fp_valid"
  fi
  grep -q "READBACK PROBLEM lrp_rx Liberty lrp_rx_renamed.lib: 1 ports not in the LEF (fp_valid_renamed), 1 LEF pins not in the view (fp_valid)" \
    "$WORK/views.log" || fail "the renamed pin was not reported"
fi

# TOP LIBERTY WITH CLOCK TREE PATHS
# The groups that write_timing_model gave clk in release 1.0 at typical, maximum below minimum
echo "case: top Liberty view with clock tree paths on clk"
awk '
  /^ *pin *\( *"?clk"? *\)/ { in_clk = 1 }
  { print }
  in_clk && /clock : true;/ {
    split("min_clock_tree_path 1.30644 1.41985 max_clock_tree_path 0.60306 1.64399", group, " ")
    for (i = 1; i <= 6; i += 3) {
      print "      timing() {"
      print "        timing_sense : positive_unate;"
      print "        timing_type : " group[i] ";"
      print "        cell_rise(scalar) {"
      print "          values(\"" group[i + 1] "\");"
      print "        }"
      print "        cell_fall(scalar) {"
      print "          values(\"" group[i + 2] "\");"
      print "        }"
      print "      }"
    }
    in_clk = 0
  }
' "$TOP_VIEWS/lrp_top_typ.lib" > "$WORK/lrp_top_tree_paths.lib"
if ! grep -q max_clock_tree_path "$WORK/lrp_top_tree_paths.lib"; then
  fail "no clock pin clk to add clock tree paths to in $TOP_VIEWS/lrp_top_typ.lib"
else
  views_session lrp_top "$TOP_VIEWS/lrp_top.lef" "$WORK/lrp_top_tree_paths.lib" "$WORK/top_tree_paths.log"
  tree_status=$?
  grep '^READBACK \(PROBLEM\|FAIL\)' "$WORK/top_tree_paths.log"
  [ "$tree_status" -ne 0 ] || fail "the read-back passed a top view with clock tree paths"
  grep -q "READBACK PROBLEM lrp_top Liberty lrp_top_tree_paths.lib: clock tree paths on clk, which" \
    "$WORK/top_tree_paths.log" || fail "the clock tree paths on clk were not reported"
fi

# PARTITION LIBERTY WITH THE MAXIMUM BELOW THE MINIMUM
echo "case: partition Liberty view with max_clock_tree_path below min_clock_tree_path"
awk '
  /timing_type : max_clock_tree_path;/ { in_max = 1 }
  in_max && /values\(/ { sub(/values\("[^"]*"\)/, "values(\"0.10000\")"); in_max = 0; changed++ }
  { print }
  END { exit changed == 1 ? 0 : 1 }
' "$VIEWS/lrp_rx_typ.lib" > "$WORK/lrp_rx_tree_swapped.lib"
if [ $? -ne 0 ]; then
  fail "not exactly one max_clock_tree_path to lower in $VIEWS/lrp_rx_typ.lib"
else
  views_session lrp_rx "$VIEWS/lrp_rx.lef" "$WORK/lrp_rx_tree_swapped.lib" "$WORK/rx_tree.log"
  rx_tree_status=$?
  grep '^READBACK \(PROBLEM\|FAIL\)' "$WORK/rx_tree.log"
  [ "$rx_tree_status" -ne 0 ] || fail "the read-back passed a maximum clock tree path below the minimum"
  grep -q "READBACK PROBLEM lrp_rx Liberty lrp_rx_tree_swapped.lib: clk cell_rise max_clock_tree_path 0.10000 ns below" \
    "$WORK/rx_tree.log" || fail "the maximum below the minimum was not reported"
fi

# TOP LEF WITH OBSTRUCTED SUPPLY PINS
# One TopMetal2 obstruction over the west margin, as in release 1.0, blocks every strap's
# lane. A 1 um square abutting the first VDD shape from below blocks that shape alone.
echo "case: top LEF with TopMetal2 obstructions at the supply pins"
first=$(awk '/^ *PIN VDD/ { in_vdd = 1 } in_vdd && /^ *RECT/ { print $2, $3, $4, $5; exit }' "$TOP_VIEWS/lrp_top.lef")
if [ -z "$first" ] || ! grep -q '^ *OBS' "$TOP_VIEWS/lrp_top.lef"; then
  fail "no VDD shape or no OBS in $TOP_VIEWS/lrp_top.lef"
else
  read -r x0 y0 x1 y1 <<< "$first"
  height=$(awk '/^ *SIZE/ { print $4; exit }' "$TOP_VIEWS/lrp_top.lef")
  add_obstruction() {
    awk -v rect="$1" '{ print } /^ *OBS *$/ { print "    LAYER TopMetal2 ;"; print "     RECT  " rect " ;" }' \
      "$TOP_VIEWS/lrp_top.lef" > "$2"
  }
  add_obstruction "0 0 $x0 $height" "$WORK/west_margin.lef"
  add_obstruction "$(awk -v x="$x0" -v y="$y0" 'BEGIN { print x + 100, y - 1, x + 101, y }')" "$WORK/abutting.lef"
  views_session lrp_top "$TOP_VIEWS/lrp_top.lef" "$TOP_VIEWS/lrp_top_typ.lib" "$WORK/top_views.log"
  top_status=$?
  grep '^READBACK \(PROBLEM\|FAIL\|PASS\)' "$WORK/top_views.log"
  [ "$top_status" -eq 0 ] || fail "the hand-off views of the top do not pass"
  for bad in west_margin abutting; do
    views_session lrp_top "$WORK/$bad.lef" "$TOP_VIEWS/lrp_top_typ.lib" "$WORK/$bad.log"
    bad_status=$?
    grep '^READBACK PROBLEM' "$WORK/$bad.log"
    [ "$bad_status" -ne 0 ] || fail "the read-back passed the LEF $bad.lef"
  done
  shapes=$(grep -cE '^ *RECT' <(awk '/^ *PIN V(DD|SS)/ { on = 1 } on { print } /^ *END V(DD|SS)/ { on = 0 }' "$TOP_VIEWS/lrp_top.lef"))
  grep -q "READBACK PROBLEM lrp_top LEF west_margin.lef: $shapes of $shapes supply pin shapes blocked" "$WORK/west_margin.log" \
    || fail "the west margin obstruction was not reported on all $shapes supply pin shapes"
  grep -q "READBACK PROBLEM lrp_top LEF abutting.lef: 1 of $shapes supply pin shapes blocked .*VDD TopMetal2" "$WORK/abutting.log" \
    || fail "the obstruction abutting one VDD shape was not reported alone"
fi

if [ "$failures" -ne 0 ]; then
  echo "TEST HANDOFF READBACK FAIL: $failures"
  exit 1
fi
echo "TEST HANDOFF READBACK PASS"
