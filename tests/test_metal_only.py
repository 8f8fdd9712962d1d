import os
import subprocess

import pytest

TESTS = os.path.dirname(os.path.abspath(__file__))
OPENROAD = os.environ.get("OPENROAD", "openroad")
ENVIRONMENT = dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# A small routed block on the kit's LEFs, written by OpenROAD's Python. Six rows hold a buffer,
# an inverter, a register and an output buffer between four ports, a hard partition on the clock
# and a few filler cells. Every signal net is routed on Metal2 and Metal3, and VDD has one rail.
# The wire variant moves the Metal3 track of n1 and the pin of port dout, whose wire follows it.
# Each variant changes one thing against the default.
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
block = odb.dbBlock.create(chip, "metal_only")
block.setDieArea(odb.Rect(0, 0, 62400 if variant == "die" else 57600, 30240))
layer = {name: tech.findLayer(name) for name in ("Metal1", "Metal2", "Metal3")}
via = tech.findVia("Via2_YX")

# ROWS
site = db.findMaster("sg13g2_buf_1").getSite()
for index in range(5 if variant == "fewer_rows" else 6):
    odb.dbRow.create(block, f"ROW_{index}", site, 4800, 3780 * (index + 1), "R0" if index % 2 == 0 else "MX",
                     "HORIZONTAL", 100, site.getWidth())

# PARTITION MASTER
library = odb.dbLib.create(db, "partitions", tech)
partition = odb.dbMaster.create(library, "lrp_rx")
partition.setType("BLOCK")
partition.setWidth(24000 if variant == "macro_master" else 20160)
partition.setHeight(7560)
pin = odb.dbMTerm.create(partition, "clk", "INPUT", "SIGNAL")
odb.dbBox.create(odb.dbMPin.create(pin), layer["Metal2"], 9900, 0, 10100, 1000)
partition.setFrozen()

if variant == "empty":
    odb.write_db(db, target)
    sys.exit(0)

# CELLS
def place(name, master, x, y, orient="R0", status="PLACED"):
    inst = odb.dbInst.create(block, db.findMaster(master), name)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus(status)
    return inst

buffer = place("u_in", "sg13g2_buf_2" if variant == "master" else "sg13g2_buf_1", 9600, 3780)
inverter = place("u_inv", "sg13g2_inv_1", 19680 if variant == "moved" else 19200, 3780,
                 "MY" if variant == "flipped" else "R0")
register = place("u_reg", "sg13g2_dfrbp_1", 9600, 7560, "MX", "FIRM" if variant == "firm" else "PLACED")
output = place("u_out", "sg13g2_buf_1", 28800, 7560, "MX")
part = place("u_rx0", "lrp_rx", 9600, 15120, status="FIRM")
fillers = [place("fill_a", "sg13g2_fill_1", 4800, 3780), place("fill_c", "sg13g2_decap_4", 38400, 3780)]
if variant != "filler":
    fillers.append(place("fill_b", "sg13g2_fill_2", 38400, 7560, "MX"))
else:
    fillers.append(place("fill_d", "sg13g2_fill_1", 43200, 11340))
if variant == "added":
    place("u_extra", "sg13g2_buf_1", 43200, 7560, "MX")

# NETS
def net(name, *pins):
    made = odb.dbNet.create(block, name)
    for inst, term in pins:
        inst.findITerm(term).connect(made)
    return made

def port(made, direction, x):
    terminal = odb.dbBTerm.create(made, made.getName())
    terminal.setIoType(direction)
    shape = odb.dbBPin.create(terminal)
    odb.dbBox.create(shape, layer["Metal2"], x - 100, 0, x + 100, 1000)
    shape.setPlacementStatus("PLACED")
    return terminal

din = net("din", (buffer, "A"))
n1 = net("n1", (buffer, "X"), (inverter, "A"))
n2 = net("n2", (inverter, "Y"), (register, "D"))
clk = net("clk", (register, "CLK"), (part, "clk"))
rst_n = net("rst_n", (register, "RESET_B"))
q = net("q", (register, "Q"), (output, "A"))
dout = net("dout", (output, "X"))
port(din, "INPUT", 5000)
port(clk, "INPUT", 15000)
port(rst_n, "INPUT", 25000)
port(dout, "INOUT" if variant == "port_direction" else "OUTPUT", 35480 if variant == "wire" else 35000)

# SUPPLY
supplies = {}
for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
    supplies[name] = odb.dbNet.create(block, name)
    supplies[name].setSigType(kind)
    supplies[name].setSpecial()
    for inst in [buffer, inverter, register, output] + fillers:
        inst.findITerm(name).connect(supplies[name])
rail = odb.dbSWire.create(supplies["VDD"], "ROUTED")
odb.dbSBox.create(rail, layer["Metal1"], 4800, 7410, 52800, 7710, "FOLLOWPIN")

# WIRES
def centre(term):
    box = term.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2

def route(routed, track):
    """Metal2 from every pin up to a via on a Metal3 track at height track, and Metal3 along it."""
    ends = [centre(term) for term in routed.getITerms()] + [centre(term) for term in routed.getBTerms()]
    wire = odb.dbWire.create(routed)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for x, y in ends:
        encoder.newPath(layer["Metal2"], "ROUTED")
        encoder.addPoint(x, y)
        encoder.addPoint(x, track)
        encoder.addTechVia(via)
    xs = sorted(x for x, _ in ends)
    encoder.newPath(layer["Metal3"], "ROUTED")
    encoder.addPoint(xs[0], track)
    encoder.addPoint(xs[-1], track)
    encoder.end()

for index, routed in enumerate([din, n1, n2, clk, rst_n, q, dout]):
    route(routed, 2000 + 3780 * index + (480 if variant == "wire" and routed is n1 else 0))

# CHANGES AFTER ROUTING
if variant == "removed":
    odb.dbInst.destroy(output)
if variant == "reconnected":
    register.findITerm("D").disconnect()
    register.findITerm("D").connect(n1)
if variant == "renamed":
    n2.rename("n2_renamed")
odb.write_db(db, target)
'''


def run(command):
    result = subprocess.run(command, capture_output=True, text=True, timeout=300, env=ENVIRONMENT)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def design(tmp_path_factory):
    folder = tmp_path_factory.mktemp("metal_only")
    builder = folder / "build_design.py"
    builder.write_text(BUILDER)

    def make(variant):
        database = folder / f"{variant}.odb"
        if not database.exists():
            code, output = run([OPENROAD, "-python", "-exit", "-threads", "1", str(builder), variant, str(database)])
            assert code == 0 and database.exists(), output
        return database
    return make


def metal_only(before, after, *extra):
    return run([OPENROAD, "-python", "-exit", "-threads", "1", os.path.join(TESTS, "metal_only.py"),
                "--before", str(before), "--after", str(after), *extra])


# CHANGES ALLOWED
def test_same_database(design, tmp_path):
    listing = tmp_path / "metal_only.txt"
    code, output = metal_only(design("default"), design("default"), "--report", str(listing))
    assert code == 0, output
    assert "instances before: standard 4, macro 1, filler 3" in output
    assert "compared: rows 6, block masters 1, instances 5, pins 20, nets 9, ports 4" in output
    assert "differences: instance 0, pin 0, net 0, port 0, floorplan 0, block master 0" in output
    assert "nets with a changed wire 0 of 7 routed" in output
    text = listing.read_text()
    assert "MISS" not in text
    assert text.splitlines()[-1] == "METAL ONLY PASS"


def test_wire_change(design):
    code, output = metal_only(design("default"), design("wire"))
    assert code == 0, output
    assert "nets with a changed wire 2 of 7 routed" in output
    assert "ports with changed pin shapes 1 of 4" in output
    assert "METAL ONLY PASS" in output


def test_filler_change(design):
    code, output = metal_only(design("default"), design("filler"))
    assert code == 0, output
    assert "instances after: standard 4, macro 1, filler 3" in output
    assert "filler cells added 1, removed 1, changed 0" in output
    assert "METAL ONLY PASS" in output


# CHANGES REFUSED
@pytest.mark.parametrize("variant, counts, misses", [
    ("moved", "instance 1, pin 0", ["instance u_inv location (19.200, 3.780) -> (19.680, 3.780)"]),
    ("master", "instance 1, pin 0", ["instance u_in master sg13g2_buf_1 -> sg13g2_buf_2"]),
    ("flipped", "instance 1, pin 0", ["instance u_inv orientation R0 -> MY"]),
    ("firm", "instance 1, pin 0", ["instance u_reg placement status PLACED -> FIRM"]),
    ("added", "instance 1, pin 0", ["instance u_extra (standard sg13g2_buf_1) added"]),
    ("removed", "instance 1, pin 0", ["instance u_out (standard sg13g2_buf_1) removed"]),
    ("reconnected", "instance 0, pin 1, net 0", ["pin u_reg/D net n2 -> n1"]),
    ("renamed", "instance 0, pin 2, net 2", ["net n2 removed", "net n2_renamed added", "pin u_inv/Y net n2 -> n2_renamed"]),
    ("port_direction", "port 1, floorplan 0", ["port dout changed ('dout', 'OUTPUT', 'SIGNAL') -> ('dout', 'INOUT', 'SIGNAL')"]),
    ("fewer_rows", "floorplan 1", ["row ROW_5 removed"]),
    ("die", "floorplan 1", ["die area changed (0, 0, 57600, 30240) -> (0, 0, 62400, 30240)"]),
    ("macro_master", "block master 1", ["master lrp_rx changed"]),
])
def test_refused(design, tmp_path, variant, counts, misses):
    listing = tmp_path / "metal_only.txt"
    code, output = metal_only(design("default"), design(variant), "--report", str(listing))
    assert code == 1, output
    assert counts in output
    text = listing.read_text()
    for miss in misses:
        assert f"MISS {miss}\n" in text
    assert text.splitlines()[-1] == "METAL ONLY FAIL"


# DATABASES THAT CANNOT BE COMPARED
def test_missing_database(design, tmp_path):
    listing = tmp_path / "metal_only.txt"
    code, output = metal_only(design("default"), tmp_path / "missing.odb", "--report", str(listing))
    assert code == 1, output
    assert "ERROR: no database" in output
    assert listing.read_text().splitlines()[-1] == "METAL ONLY FAIL"


def test_not_a_database(design, tmp_path):
    text = tmp_path / "text.odb"
    text.write_text("not a database\n")
    code, output = metal_only(text, design("default"))
    assert code == 1, output
    assert "is not an OpenDB database" in output
    assert "METAL ONLY FAIL" in output


def test_empty_block(design):
    code, output = metal_only(design("empty"), design("empty"))
    assert code == 1, output
    assert "has an empty block" in output
    assert "METAL ONLY PASS" not in output
