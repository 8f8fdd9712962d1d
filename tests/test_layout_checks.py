import json
import os
import subprocess
import sys

import klayout.db as kdb
import pytest

TESTS = os.path.dirname(os.path.abspath(__file__))
OPENROAD = os.environ.get("OPENROAD", "openroad")
LAYOUT_PYTHON = os.environ.get("PYTHON_EXE", sys.executable)

# A small clock tree on the kit's LEFs, written by OpenROAD's Python. The port clk drives the
# root buffer, whose net feeds a clock gate, a branch buffer and a partition buffer. Below the
# gate one more buffer drives a register, the branch buffer drives a register, and the partition
# buffer drives the clk pin of a hard partition with an antenna diode beside it.
BUILDER = r'''
import os
import sys

import odb

variant, target = sys.argv[1:3]
lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
db = odb.dbDatabase.create()
odb.read_lef(db, os.path.join(lef, "sg13g2_tech.lef"))
odb.read_lef(db, os.path.join(lef, "sg13g2_stdcell.lef"))
tech = db.getTech()
chip = odb.dbChip.create(db, tech)
block = odb.dbBlock.create(chip, "clock_tree")
block.setDieArea(odb.Rect(0, 0, 400000, 400000))
layer = {name: tech.findLayer(name) for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")}

# PARTITION MASTER
library = odb.dbLib.create(db, "partitions", tech)
partition = odb.dbMaster.create(library, "lrp_rx")
partition.setType("BLOCK")
partition.setWidth(100000)
partition.setHeight(100000)
pin = odb.dbMTerm.create(partition, "clk", "INPUT", "SIGNAL")
odb.dbBox.create(odb.dbMPin.create(pin), layer["Metal2"], 49900, 0, 50100, 1000)
partition.setFrozen()

# CELLS
def place(name, master, x, y):
    inst = odb.dbInst.create(block, db.findMaster(master), name)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    return inst

root = place("root", "sg13g2_buf_16", 190000, 40000)
gate = place("gate", "sg13g2_slgcp_1", 100000, 150000)
gated = place("gated", "sg13g2_buf_16", 100000, 250000)
branch = place("branch", "sg13g2_buf_16", 300000, 150000)
reg_gated = place("reg_gated", "sg13g2_dfrbp_1", 60000, 300000)
reg_branch = place("reg_branch", "sg13g2_dfrbp_1", 340000, 200000)
feed = place("feed", "sg13g2_buf_16", 230000, 280000)
diode = place("diode", "sg13g2_antennanp", 262000, 282000)
part = place("u_rx0", "lrp_rx", 200000, 290000)

# NETS
def net(name, *pins):
    made = odb.dbNet.create(block, name)
    for inst, term in pins:
        inst.findITerm(term).connect(made)
    return made

clk = net("clk", (root, "A"))
port = odb.dbBTerm.create(clk, "clk")
port.setIoType("INPUT")
port_pin = odb.dbBPin.create(port)
odb.dbBox.create(port_pin, layer["Metal2"], 199900, 0, 200100, 1000)
port_pin.setPlacementStatus("PLACED")
trunk = net("trunk", (root, "X"), (gate, "CLK"), (branch, "A"), (feed, "A"))
gclk = net("gclk", (gate, "GCLK"), (gated, "A"))
leaf_gated = net("leaf_gated", (gated, "X"), (reg_gated, "CLK"))
leaf_branch = net("leaf_branch", (branch, "X"), (reg_branch, "CLK"))
to_partition = net("to_partition", (feed, "X"), (diode, "A"), (part, "clk"))

# TRUNK RULE
width = 300 if variant == "weak_rule" else 400
rule = odb.dbTechNonDefaultRule.create(block, "CLOCK_TRUNK")
rules = {}
for name in ("Metal4", "Metal5"):
    rules[name] = odb.dbTechLayerRule.create(rule, layer[name])
    rules[name].setWidth(width)
    rules[name].setSpacing(420)
trunks = [clk, trunk, gclk, to_partition]
if variant == "no_rule_below_gate":
    trunks.remove(gclk)
if variant == "no_rule_partition":
    trunks.remove(to_partition)
for each in trunks:
    each.setNonDefaultRule(rule)

# WIRES
def centre(term):
    box = term.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2

def path(encoder, name, points, wide):
    if wide and name in rules:
        encoder.newPath(layer[name], "ROUTED", rules[name])
    else:
        encoder.newPath(layer[name], "ROUTED")
    for x, y in points:
        encoder.addPoint(x, y)

def route(routed, ends, wide=True, low=False):
    """A Metal2 stub at each pin, Metal4 up and Metal5 across between the driver and each load."""
    wire = odb.dbWire.create(routed)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    (x0, y0), loads = ends[0], ends[1:]
    path(encoder, "Metal2", [(x0, y0), (x0, y0 + 1000)], wide)
    for x1, y1 in loads:
        if low:
            path(encoder, "Metal3", [(x0, y0 + 1000), (x1, y0 + 1000)], wide)
        else:
            path(encoder, "Metal4", [(x0, y0 + 1000), (x0, y1 + 1000)], wide)
            path(encoder, "Metal5", [(x0, y1 + 1000), (x1, y1 + 1000)], wide)
        path(encoder, "Metal2", [(x1, y1 + 1000), (x1, y1)], wide)
    encoder.end()

pins = {name: centre(term) for name, term in [
    ("port", port), ("root_a", root.findITerm("A")), ("root_x", root.findITerm("X")),
    ("gate_clk", gate.findITerm("CLK")), ("gate_gclk", gate.findITerm("GCLK")),
    ("gated_a", gated.findITerm("A")), ("gated_x", gated.findITerm("X")),
    ("branch_a", branch.findITerm("A")), ("branch_x", branch.findITerm("X")),
    ("feed_a", feed.findITerm("A")), ("feed_x", feed.findITerm("X")),
    ("reg_gated", reg_gated.findITerm("CLK")), ("reg_branch", reg_branch.findITerm("CLK")),
    ("diode", diode.findITerm("A")), ("partition", part.findITerm("clk"))]}
route(clk, [pins["port"], pins["root_a"]])
if variant != "unrouted":
    route(trunk, [pins["root_x"], pins["gate_clk"], pins["branch_a"], pins["feed_a"]],
          wide=variant != "narrow", low=variant == "low")
route(gclk, [pins["gate_gclk"], pins["gated_a"]], wide=variant != "no_rule_below_gate")
route(to_partition, [pins["feed_x"], pins["diode"], pins["partition"]], wide=variant != "no_rule_partition")
route(leaf_gated, [pins["gated_x"], pins["reg_gated"]], wide=False, low=True)
route(leaf_branch, [pins["branch_x"], pins["reg_branch"]], wide=False, low=True)
odb.write_db(db, target)
'''


def run(command):
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


# CLOCK TRUNK REPORT
@pytest.fixture(scope="module")
def tree(tmp_path_factory):
    folder = tmp_path_factory.mktemp("trunk")
    builder = folder / "build_tree.py"
    builder.write_text(BUILDER)

    def make(variant):
        database = folder / f"{variant}.odb"
        if not database.exists():
            code, output = run([OPENROAD, "-python", "-exit", str(builder), variant, str(database)])
            assert code == 0 and database.exists(), output
        return database
    return make


def trunk_report(database, *extra):
    return run([OPENROAD, "-python", "-exit", os.path.join(TESTS, "trunk_report.py"), "--odb", str(database), *extra])


def test_trunk_good(tree, tmp_path):
    listing = tmp_path / "trunk.txt"
    code, output = trunk_report(tree("good"), "--report", str(listing))
    assert code == 0, output
    assert "TRUNK REPORT PASS" in output
    assert "clock nets 6, trunk nets 4 (1 below a clock gate), leaf nets 2" in output
    assert "partition 1" in output and "diode 1" in output
    assert "without any rule 0" in output
    text = listing.read_text()
    assert "trunk Metal5 width 0.400" in text
    assert "leaf_gated" not in text
    assert "MISS" not in text


def test_trunk_narrow(tree):
    code, output = trunk_report(tree("narrow"))
    assert code == 1, output
    assert "missed wire segments 6 on 1 trunk nets (0 below a clock gate, 1 with a trunk rule)" in output
    assert "TRUNK REPORT FAIL" in output


def test_trunk_low(tree, tmp_path):
    listing = tmp_path / "trunk.txt"
    code, output = trunk_report(tree("low"), "--report", str(listing))
    assert code == 1, output
    assert "trunk Metal3 width 0.200" in listing.read_text()
    assert "MISS below Metal4" in listing.read_text()


def test_trunk_no_rule_below_gate(tree):
    code, output = trunk_report(tree("no_rule_below_gate"))
    assert code == 1, output
    assert "without any rule 1 (1 below a clock gate)" in output
    assert "missed wire segments 2 on 1 trunk nets (1 below a clock gate, 0 with a trunk rule)" in output


def test_trunk_no_rule_partition(tree):
    code, output = trunk_report(tree("no_rule_partition"))
    assert code == 1, output
    assert "without any rule 1 (0 below a clock gate)" in output


def test_trunk_weak_rule(tree):
    code, output = trunk_report(tree("weak_rule"))
    assert code == 1, output
    assert "MISS rule CLOCK_TRUNK Metal4 width 0.300 um is below twice the default 0.200 um" in output


def test_trunk_unrouted(tree):
    code, output = trunk_report(tree("unrouted"))
    assert code == 1, output
    assert "MISS unrouted trunk net trunk" in output


def test_trunk_missing_port(tree):
    code, output = trunk_report(tree("good"), "--clock", "no_such_clock")
    assert code != 0, output
    assert "clock port no_such_clock not found" in output


def test_trunk_missing_database(tmp_path):
    code, output = trunk_report(tmp_path / "missing.odb")
    assert code != 0, output
    assert "TRUNK REPORT PASS" not in output


# TOPMETAL2 WIDE-LINE SPACING
def write_gds(path, boxes, layer=(134, 0)):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("spacing")
    index = layout.layer(*layer)
    for box in boxes:
        cell.shapes(index).insert(kdb.DBox(*box))
    layout.write(str(path))
    return path


def tm2_spacing(path):
    return run([LAYOUT_PYTHON, os.path.join(TESTS, "tm2_spacing.py"), "--gds", str(path)])


@pytest.mark.parametrize("name, boxes, run_um, spacing_um", [
    ("side_by_side", [(0, 0, 6, 60), (9, 0, 15, 60)], 60.0, 3.0),
    ("narrow_neighbour", [(0, 0, 5.01, 60), (8, 0, 10, 60)], 60.0, 2.99),
    ("offset", [(0, 0, 6, 100), (9, 40, 15, 200)], 60.0, 3.0),
    ("one_polygon", [(0, 0, 6, 100), (9, 0, 15, 100), (0, 100, 15, 110)], 100.0, 3.0),
    ("horizontal", [(0, 0, 80, 8), (0, 12, 80, 14)], 80.0, 4.0),
])
def test_tm2_violation(tmp_path, name, boxes, run_um, spacing_um):
    code, output = tm2_spacing(write_gds(tmp_path / f"{name}.gds", boxes))
    assert code == 1, output
    assert f"run {run_um:.2f} um spacing {spacing_um:.2f} um" in output
    assert "violations 1 " in output
    assert "TM2 SPACING FAIL" in output


@pytest.mark.parametrize("name, boxes", [
    ("five_apart", [(0, 0, 6, 60), (11, 0, 17, 60)]),
    ("run_of_fifty", [(0, 0, 6, 50), (9, 0, 15, 50)]),
    ("offset_short", [(0, 0, 6, 100), (9, 55, 15, 200)]),
    ("five_wide", [(0, 0, 5, 60), (8, 0, 13, 60)]),
    ("straps", [(x, 0, x + 4.8, 500) for x in range(0, 600, 60)]),
])
def test_tm2_clean(tmp_path, name, boxes):
    code, output = tm2_spacing(write_gds(tmp_path / f"{name}.gds", boxes))
    assert code == 0, output
    assert "violations 0 " in output
    assert "TM2 SPACING PASS" in output


def test_tm2_fill_counts(tmp_path):
    path = tmp_path / "fill.gds"
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("spacing")
    cell.shapes(layout.layer(134, 0)).insert(kdb.DBox(0, 0, 6, 60))
    cell.shapes(layout.layer(134, 22)).insert(kdb.DBox(9, 0, 15, 60))
    layout.write(str(path))
    code, output = tm2_spacing(path)
    assert code == 1, output


def test_tm2_no_shapes(tmp_path):
    code, output = tm2_spacing(write_gds(tmp_path / "empty.gds", [(0, 0, 6, 60)], layer=(133, 0)))
    assert code == 1, output
    assert "no TopMetal2 shapes" in output


def test_tm2_missing_file(tmp_path):
    code, output = tm2_spacing(tmp_path / "missing.gds")
    assert code != 0, output
    assert "TM2 SPACING PASS" not in output


# IR DROP SUM
PARTITION_ITEMS = {"VDD": "0.9 % (at most 1.5), 10.8 mV at u_a (1.0, 2.0)",
                   "VSS": "0.5 % (at most 1.5), 6.0 mV at u_b (3.0, 4.0)"}
TOP_ITEMS = {"VDD": "1.2 % (at most 1.5), 14.4 mV at u_c (5.0, 6.0)",
             "VSS": "1.0 % (at most 1.5), 12.0 mV at u_d (7.0, 8.0)"}


def write_report(folder, top, items, status="pass", figures=True, not_run=()):
    folder.mkdir(parents=True, exist_ok=True)
    check = {"status": status, "items": [{"name": f"drop/{rail}", "status": "pass", "text": text}
                                         for rail, text in items.items()]}
    report = {"top": top, "verdict": "OPEN", "not_run": list(not_run), "checks": {"ir": check},
              "figures": {"ir_drop_pct": 1.0} if figures else {}}
    (folder / "report.json").write_text(json.dumps(report))
    return folder


def write_voltages(folder, volts, supply=1.2):
    ir = folder / "ir"
    ir.mkdir(parents=True, exist_ok=True)
    (ir / "VDD.log").write_text(f"Net              : VDD\nSupply voltage   : {supply:.2e} V\n")
    for rail, rows in volts.items():
        lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        lines += [f"{instance},{rail},TopMetal1,{x:.4f},{y:.4f},{value:.6f}" for instance, x, y, value in rows]
        (ir / f"{rail}.voltage.csv").write_text("\n".join(lines) + "\n")


def rail_row(output, rail):
    """Numbers and the rest of a rail's row: partition, top, sum and limit in percent."""
    for line in output.splitlines():
        fields = line.split()
        if fields and fields[0] == rail:
            return [float(value) for value in fields[1:5]], " ".join(fields[5:])
    raise AssertionError(f"no {rail} row in\n{output}")


def ir_sum(partition, top):
    return run([sys.executable, os.path.join(TESTS, "ir_sum.py"), "--partition", str(partition), "--top", str(top)])


def test_ir_sum_worst(tmp_path):
    partition = write_report(tmp_path / "rx", "lrp_rx", PARTITION_ITEMS)
    top = write_report(tmp_path / "top", "lrp_top", TOP_ITEMS)
    code, output = ir_sum(partition, top)
    assert code == 0, output
    assert "the top's worst drop" in output
    assert rail_row(output, "VDD") == (pytest.approx([0.9, 1.2, 2.1, 3.0]), "worst anywhere")
    assert rail_row(output, "VSS") == (pytest.approx([0.5, 1.0, 1.5, 3.0]), "worst anywhere")


def test_ir_sum_worst_over(tmp_path):
    items = dict(TOP_ITEMS, VSS="2.6 % (at most 1.5), 31.2 mV at u_d (7.0, 8.0)")
    partition = write_report(tmp_path / "rx", "lrp_rx", PARTITION_ITEMS)
    top = write_report(tmp_path / "top", "lrp_top", items, status="fail")
    code, output = ir_sum(partition, top)
    assert code == 1, output
    assert rail_row(output, "VSS") == (pytest.approx([0.5, 2.6, 3.1, 3.0]), "worst anywhere OVER")


def test_ir_sum_at_pins(tmp_path):
    partition = write_report(tmp_path / "rx", "lrp_rx", PARTITION_ITEMS)
    top = write_report(tmp_path / "top", "lrp_top", TOP_ITEMS)
    write_voltages(top, {
        "VDD": [("u_rx0", 100, 200, 1.1940), ("u_rx3", 900, 200, 1.1880), ("core_cell", 5, 5, 1.17)],
        "VSS": [("u_rx1", 300, 200, 0.0012), ("u_rx2", 600, 200, 0.0030), ("core_cell", 5, 5, 0.02)]})
    code, output = ir_sum(partition, top)
    assert code == 0, output
    assert "drop at the supply pins of u_rx*" in output
    assert rail_row(output, "VDD") == (pytest.approx([0.9, 1.0, 1.9, 3.0]), "u_rx3 (900.0000, 200.0000)")
    assert rail_row(output, "VSS") == (pytest.approx([0.5, 0.25, 0.75, 3.0]), "u_rx2 (600.0000, 200.0000)")


def test_ir_sum_at_pins_over(tmp_path):
    partition = write_report(tmp_path / "rx", "lrp_rx", PARTITION_ITEMS)
    top = write_report(tmp_path / "top", "lrp_top", TOP_ITEMS)
    write_voltages(top, {"VDD": [("u_rx0", 100, 200, 1.1700)], "VSS": [("u_rx0", 100, 200, 0.0010)]})
    code, output = ir_sum(partition, top)
    assert code == 1, output
    assert rail_row(output, "VDD") == (pytest.approx([0.9, 2.5, 3.4, 3.0]), "u_rx0 (100.0000, 200.0000) OVER")


@pytest.mark.parametrize("case", ["no_report", "not_run", "status_na", "no_figure", "no_vss", "unparsed",
                                  "same_level", "bad_csv", "no_supply"])
def test_ir_sum_cannot_judge(tmp_path, case):
    partition = write_report(tmp_path / "rx", "lrp_rx", PARTITION_ITEMS)
    top = tmp_path / "top"
    if case == "not_run":
        write_report(top, "lrp_top", TOP_ITEMS, not_run=["ir"])
    elif case == "status_na":
        write_report(top, "lrp_top", TOP_ITEMS, status="n/a")
    elif case == "no_figure":
        write_report(top, "lrp_top", TOP_ITEMS, figures=False)
    elif case == "no_vss":
        write_report(top, "lrp_top", {"VDD": TOP_ITEMS["VDD"]})
    elif case == "unparsed":
        write_report(top, "lrp_top", dict(TOP_ITEMS, VDD="about one percent"))
    elif case == "same_level":
        top = partition
    elif case == "bad_csv":
        write_report(top, "lrp_top", TOP_ITEMS)
        write_voltages(top, {"VDD": [("u_rx0", 100, 200, 1.19)], "VSS": [("u_rx0", 100, 200, 0.001)]})
        with open(top / "ir" / "VSS.voltage.csv", "a") as handle:
            handle.write("u_rx1,VSS,TopMetal1\n")
    elif case == "no_supply":
        write_report(top, "lrp_top", TOP_ITEMS)
        write_voltages(top, {"VDD": [("u_rx0", 100, 200, 1.19)], "VSS": [("u_rx0", 100, 200, 0.001)]})
        (top / "ir" / "VDD.log").write_text("Net : VDD\n")
    code, output = ir_sum(partition, top)
    assert code == 1, output
    assert "ERROR:" in output
    assert "IR SUM FAIL" in output
