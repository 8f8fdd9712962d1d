import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

TESTS = Path(__file__).resolve().parent
PROJECT = TESTS.parent
sys.path.insert(0, str(TESTS))
import flat_timing  # noqa: E402

OUT = PROJECT / "build/hier_checks/test"
CORNER = "typ_1p20V_25C"
SRAMS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")


# INPUTS
# Sign-off's outputs of both levels at the typical corner, unless the environment names others.
def given(name, default):
    return Path(os.environ.get(name, PROJECT / default))


TOP_NETLIST = given("HIER_TEST_TOP_NETLIST", "build/signoff/lrp_top/layout/final.v")
BLOCK_NETLIST = given("HIER_TEST_BLOCK_NETLIST", "build/signoff/lrp_rx/layout/final.v")
TOP_SPEF = given("HIER_TEST_TOP_SPEF", f"build/signoff/lrp_top/parasitics/{CORNER}.spef")
BLOCK_SPEF = given("HIER_TEST_BLOCK_SPEF", f"build/signoff/lrp_rx/parasitics/{CORNER}.spef")


def libs():
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
    srams = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    paths = [kit / f"sg13g2_stdcell_{CORNER}.lib"] + [srams / f"{sram}_{CORNER}.lib" for sram in SRAMS]
    return [f"--lib={CORNER}={path}" for path in paths]


def arguments(top_netlist=TOP_NETLIST, block_netlist=BLOCK_NETLIST, top_spef=TOP_SPEF,
              block_spef=BLOCK_SPEF, sdc="constraints/lrp_top.func.sdc"):
    return ([f"--top-netlist={top_netlist}", f"--block-netlist={block_netlist}", f"--corner={CORNER}",
             f"--top-spef={CORNER}={top_spef}", f"--block-spef={CORNER}={block_spef}", f"--sdc=func={sdc}"]
            + libs())


def check(script, *args):
    result = subprocess.run([sys.executable, str(TESTS / script), *map(str, args)],
                            capture_output=True, text=True, cwd=PROJECT, timeout=3600)
    return result.returncode, result.stdout + result.stderr


def sessions(name, *args):
    """Runs the sessions once with flat_timing.py and returns their folder and its output."""
    out = OUT / name
    status, output = check("flat_timing.py", *args, f"--out={out}")
    assert (out / "manifest.json").is_file(), output
    return out, status, output


def failing(output, pattern):
    return bool(re.search(r"\bFAIL$", output.strip())) and re.search(pattern, output) is not None


@pytest.fixture(scope="module")
def good():
    for path in (TOP_NETLIST, BLOCK_NETLIST, TOP_SPEF, BLOCK_SPEF):
        assert path.is_file(), f"missing input {path}"
    out, _, output = sessions("good", *arguments())
    manifest = flat_timing.read_manifest(out)
    for result in manifest["sessions"]:
        records, problems = flat_timing.load_session(result, manifest)
        assert problems == [], output
        assert records["sinks"] > 0 and records["clock_pins"] > 0
    return out


# GOOD INPUTS
def test_limits_that_the_design_meets_pass(good):
    assert check("flat_timing.py", f"--sessions={good}", "--min-slack=-100")[0] == 0
    assert check("hier_skew.py", f"--sessions={good}", "--limit=100")[0] == 0
    assert check("clock_slew.py", f"--sessions={good}", "--limit=100")[0] == 0


def test_limits_that_no_design_meets_fail(good):
    status, output = check("flat_timing.py", f"--sessions={good}", "--min-slack=100")
    assert status == 1 and failing(output, r"setup slack .* under 100"), output
    status, output = check("hier_skew.py", f"--sessions={good}", "--limit=0.01")
    assert status == 1 and failing(output, r"clk skew \S+ ns over 0.01"), output
    status, output = check("clock_slew.py", f"--sessions={good}", "--limit=0.01")
    assert status == 1 and failing(output, r"clock pins over 0.01"), output


def test_every_partition_is_measured(good):
    manifest = flat_timing.read_manifest(good)
    result = manifest["sessions"][0]
    records, _ = flat_timing.load_session(result, manifest)
    sinks = flat_timing.session_rows(result, "sinks.tsv", 6, records["sinks"])
    places = {flat_timing.by_instance(row[0], manifest["instances"]) for row in sinks}
    assert places == {"top", "u_rx0", "u_rx1", "u_rx2", "u_rx3"}
    cells = {row[1] for row in sinks}
    assert set(SRAMS) <= cells


# SESSIONS THAT CAN'T BE JUDGED
def copy_sessions(good, name):
    out = OUT / name
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(good, out)
    manifest = json.loads((out / "manifest.json").read_text())
    for result in manifest["sessions"]:
        result["folder"] = str(out / result["mode"] / result["corner"])
    (out / "manifest.json").write_text(json.dumps(manifest))
    return out, manifest


def all_fail(folder, pattern):
    for script in ("flat_timing.py", "hier_skew.py", "clock_slew.py"):
        status, output = check(script, f"--sessions={folder}")
        assert status == 1 and failing(output, pattern), f"{script}\n{output}"


def test_stray_tool_line_fails(good):
    out, manifest = copy_sessions(good, "stray")
    log = Path(manifest["sessions"][0]["folder"]) / "session.log"
    log.write_text(log.read_text() + "Error: something the driver does not know\n")
    all_fail(out, r"unexpected tool output lines")


def test_unfinished_session_fails(good):
    out, manifest = copy_sessions(good, "unfinished")
    log = Path(manifest["sessions"][0]["folder"]) / "session.log"
    log.write_text("".join(line + "\n" for line in log.read_text().splitlines() if "FLAT end" not in line))
    all_fail(out, r"did not finish its script")


def test_tool_status_fails(good):
    out, manifest = copy_sessions(good, "crashed")
    manifest["sessions"][0]["status"] = -11
    (out / "manifest.json").write_text(json.dumps(manifest))
    all_fail(out, r"exited with status -11")


def test_truncated_table_fails(good):
    out, manifest = copy_sessions(good, "truncated")
    folder = Path(manifest["sessions"][0]["folder"])
    for name in ("sinks.tsv", "clock_pins.tsv"):
        lines = (folder / name).read_text().splitlines()
        (folder / name).write_text("\n".join(lines[: len(lines) // 2]) + "\n")
    all_fail(out, r"rows, the log counted")


def test_missing_sessions_fail():
    all_fail(OUT / "nowhere", r"no sessions at")


# INPUTS THAT CAN'T RUN
def test_missing_spef_fails():
    args = arguments(block_spef=OUT / "absent.spef")
    for script in ("flat_timing.py", "hier_skew.py", "clock_slew.py"):
        status, output = check(script, *args, f"--out={OUT / 'absent'}")
        assert status == 1 and failing(output, r"missing file .*absent\.spef"), output
    assert not (OUT / "absent" / "manifest.json").exists()


def test_corner_without_spef_fails():
    args = [arg for arg in arguments() if not arg.startswith("--top-spef")]
    status, output = check("flat_timing.py", *args, f"--out={OUT / 'nospef'}")
    assert status == 1 and failing(output, rf"corner {CORNER} has no --top-spef"), output


def test_missing_tool_fails():
    status, output = check("flat_timing.py", *arguments(), "--tool=no_such_timer", f"--out={OUT / 'notool'}")
    assert status == 1 and failing(output, r"tool no_such_timer not found"), output


def test_time_out_fails():
    out, status, output = sessions("timeout", *arguments(), "--timeout=3")
    assert status == 1 and failing(output, r"timed out"), output


# BAD INPUTS
def test_absent_clock_fails():
    OUT.mkdir(parents=True, exist_ok=True)
    sdc = OUT / "no_clock.sdc"
    sdc.write_text("set_max_transition 0.8 [current_design]\n")
    out, status, output = sessions("no_clock", *arguments(sdc=sdc))
    assert status == 1 and failing(output, r"no constrained setup path"), output
    status, output = check("hier_skew.py", f"--sessions={out}", "--limit=100")
    assert status == 1 and failing(output, r"no register or SRAM clock pin is reached by a clock"), output
    status, output = check("clock_slew.py", f"--sessions={out}", "--limit=100")
    assert status == 1 and failing(output, r"no pin on a clock network"), output


def test_disconnected_partition_clock_fails():
    text = TOP_NETLIST.read_text()
    cut, count = re.subn(r"(lrp_rx\s+u_rx2\s*\((?:(?!\);).)*?\.clk\()[^)]*\)", r"\1)", text, flags=re.S)
    assert count == 1
    OUT.mkdir(parents=True, exist_ok=True)
    netlist = OUT / "top_clock_cut.v"
    netlist.write_text(cut)
    out, status, output = sessions("clock_cut", *arguments(top_netlist=netlist), "--min-slack=-100")
    assert status == 1 and failing(output, r"register clock pins are not timed, first: u_rx2/"), output
    status, output = check("hier_skew.py", f"--sessions={out}", "--limit=100")
    assert status == 1 and failing(output, r"no clocked register inside u_rx2"), output
    status, output = check("clock_slew.py", f"--sessions={out}", "--limit=100")
    assert status == 1 and failing(output, r"no clock network pin inside u_rx2"), output


def test_truncated_spef_fails():
    # SPEF needs one net at least, so the file keeps its first.
    OUT.mkdir(parents=True, exist_ok=True)
    kept = []
    for line in BLOCK_SPEF.read_text().splitlines():
        kept.append(line)
        if line.startswith("*END"):
            break
    truncated = OUT / "one_net.spef"
    truncated.write_text("\n".join(kept) + "\n")
    out, status, output = sessions("truncated_spef", *arguments(block_spef=truncated), "--min-slack=-100")
    assert status == 1 and failing(output, r"loaded drivers without parasitics .*first: u_rx"), output


def test_unlinked_partition_fails():
    OUT.mkdir(parents=True, exist_ok=True)
    renamed = OUT / "block_renamed.v"
    renamed.write_text(re.sub(r"^module lrp_rx\b", "module lrp_rx_renamed", BLOCK_NETLIST.read_text(), flags=re.M))
    out, status, output = sessions("unlinked", *arguments(block_netlist=renamed), "--min-slack=-100")
    assert status == 1 and failing(output, r"u_rx0 is linked as"), output
