import os
import re
import subprocess
import sys
import tempfile

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKER = os.path.join(PROJECT, "tests", "check_floorplan.py")
CONFIG = os.path.join(PROJECT, "flow", "lrp_rx", "config.mk")
RESULTS = os.path.join(PROJECT, "build", "lrp_rx", "results", "ihp-sg13g2", "lrp_rx", "base")
PLACED = os.path.join(RESULTS, os.environ.get("STAGE_DB", "3_place.odb"))
SCRATCH = os.path.join(PROJECT, "build", "lrp_rx", "check_floorplan")

# A copy of the placed database with the west SRAM turned away from the core and clk moved
SPOIL = """
read_db {placed}
set block [ord::get_db_block]
foreach inst [$block getInsts] {{
  if {{[string match *u_seg_ram0 [$inst getName]]}} {{
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MXR90
    $inst setLocation [$box xMin] [$box yMin]
  }}
}}
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set shift [expr {{50 * [$block getDbUnitsPerMicron]}}]
set layer [$box getTechLayer]
set x0 [expr {{[$box xMin] + $shift}}]
set x1 [expr {{[$box xMax] + $shift}}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
write_db {spoiled}
"""


def run_checker(config, odb_path, *extra):
    command = ["openroad", "-python", "-exit", CHECKER, "--config", config, "--odb", odb_path,
               "--synth-odb", os.path.join(RESULTS, "1_synth.odb"), "--project", PROJECT,
               *os.environ.get("CHECK_FLAGS", "").split(), *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def failed_checks(output):
    return set(re.findall(r"^FAIL ([^:]+):", output, re.MULTILINE))


def expect(name, condition, output):
    if not condition:
        print(f"TEST FAIL {name}\n{output}")
        sys.exit(1)
    print(f"TEST PASS {name}")


def main():
    if not os.path.isfile(PLACED):
        print(f"TEST FAIL {PLACED} is missing: run make place-lrp_rx first")
        sys.exit(1)
    os.makedirs(SCRATCH, exist_ok=True)

    # The placed design as built
    code, output = run_checker(CONFIG, PLACED)
    expect("placed design passes", code == 0 and not failed_checks(output)
           and "FLOORPLAN PASS" in output, output)

    # Settings that leave the targets
    text = open(CONFIG).read()
    text = re.sub(r"(?m)^export SCAN_CHAINS = .*$", "export SCAN_CHAINS = 3", text)
    text = re.sub(r"(?m)^export MAX_ROUTING_LAYER = .*$", "export MAX_ROUTING_LAYER = TopMetal1", text)
    with tempfile.NamedTemporaryFile("w", suffix=".mk", dir=SCRATCH, delete=False) as handle:
        handle.write(text)
    code, output = run_checker(handle.name, PLACED)
    os.unlink(handle.name)
    expect("changed settings fail", code != 0
           and failed_checks(output) == {"settings chains", "settings top layer"}, output)

    # A target that the database does not meet
    code, output = run_checker(CONFIG, PLACED, "--target", "chains=5")
    expect("wrong chain count fails", code != 0 and "scan chains" in failed_checks(output), output)

    # A spoiled database
    spoiled = os.path.join(SCRATCH, "spoiled.odb")
    script = os.path.join(SCRATCH, "spoil.tcl")
    with open(script, "w") as handle:
        handle.write(SPOIL.format(placed=PLACED, spoiled=spoiled))
    subprocess.run(["openroad", "-exit", "-no_init", script], capture_output=True, check=True)
    code, output = run_checker(CONFIG, spoiled)
    expect("spoiled database fails", code != 0
           and {"macro west orientation", "clock pin"} <= failed_checks(output), output)

    # A listed miss counts as pending only at its own figure
    measured = re.search(r"starting utilization: ([0-9.]+)%", output)
    expect("utilization figure printed", measured is not None, output)
    project = os.path.join(SCRATCH, "project")
    os.makedirs(os.path.join(project, "signoff"), exist_ok=True)
    for name in ("flow", "rtl", "constraints", "tests"):
        link = os.path.join(project, name)
        if not os.path.islink(link):
            os.symlink(os.path.join(PROJECT, name), link)
    pending = os.path.join(project, "signoff", "pending")
    for figure, target, outcome in ((float(measured.group(1)), "52.0", "pending"),
                                    (float(measured.group(1)) - 1.0, "52.0", "fail")):
        with open(pending, "w") as handle:
            handle.write(f"floorplan_starting_utilization {figure:.2f}% listed miss\n")
        code, output = run_checker(CONFIG, PLACED, "--project", project,
                                   "--target", f"utilization_pct={target}")
        if outcome == "pending":
            expect("listed utilization miss is pending",
                   "PENDING starting utilization" in output or "PASS starting utilization" in output,
                   output)
        else:
            expect(f"utilization {figure:.2f}% against {target}% fails",
                   code != 0 and "starting utilization" in failed_checks(output), output)

    print("TEST PASS all")


main()
