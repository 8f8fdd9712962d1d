import argparse
import math
import os
import re
import sys

import odb

# TARGETS
# The specification's figures for each hardened level.
TARGETS = {
    "lrp_rx": {
        "aspect": 1.2,
        "utilization_pct": 52.0,
        "chains": 4,
        "top_layer": "Metal5",
        "supply_layers": {"Metal1", "Metal5", "TopMetal1"},
        "supply_pin_layer": "TopMetal1",
        "pin_edge": "south",
    },
}
ASPECT_TOLERANCE = 0.01
UTILIZATION_TOLERANCE_PCT = 0.5
CLOCK_PIN_TOLERANCE_UM = 2.0
CHAIN_SPREAD = 0.02
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


# SETTINGS
def read_settings(path, project):
    """Plain assignments of an ORFS config.mk, with $(NAME) references expanded."""
    config_dir = os.path.dirname(os.path.abspath(path))
    known = {
        "LEVEL_DIR": config_dir,
        "PROJECT_DIR": os.path.abspath(project or os.path.join(config_dir, "..", "..")),
        "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
        "PDK_ROOT": os.environ.get("PDK_ROOT", "/opt/pdk"),
    }
    raw = {}
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*)$", line)
        if match and match.group(1) not in known:
            raw[match.group(1)] = match.group(2).strip()

    def expand(value, depth=0):
        def replace(match):
            name = match.group(1)
            if name in known:
                return known[name]
            if name in raw and depth < 10:
                return expand(raw[name], depth + 1)
            return match.group(0)
        return re.sub(r"\$\(([A-Z_][A-Z0-9_]*)\)", replace, value)

    return {name: expand(value) for name, value in raw.items()}


class Report:
    """A miss that stands in signoff/pending as floorplan_NAME with its figure is printed as
    pending, as long as the measured figure is within 0.1 of the listed one."""
    def __init__(self, pending):
        self.failures = 0
        self.pending = pending
        self.listed = 0

    def check(self, name, passed, detail, figure=None):
        key = "floorplan_" + name.replace(" ", "_")
        if (not passed and figure is not None and key in self.pending
                and abs(figure - self.pending[key]) <= 0.1):
            print(f"PENDING {name}: {detail} ({key} in signoff/pending)")
            self.listed += 1
            return
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_pending(project):
    path = os.path.join(project, "signoff", "pending")
    figures = {}
    if os.path.isfile(path):
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0].startswith("floorplan_"):
                figures[fields[0]] = float(fields[1].rstrip("%"))
    return figures


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def box_area(box):
    return box.dx() * box.dy()


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def find_macro(block, pattern):
    regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and regex.match(inst.getName())]
    return found[0] if len(found) == 1 else None


# CHECKS
def check_settings(report, settings, target):
    aspect = float(settings.get("OUTLINE_ASPECT", "nan"))
    report.check("settings aspect", math.isclose(aspect, target["aspect"]),
                 f"OUTLINE_ASPECT {aspect}, target {target['aspect']}")
    utilization = float(settings.get("START_UTILIZATION", "nan"))
    report.check("settings utilization", math.isclose(utilization, target["utilization_pct"]),
                 f"START_UTILIZATION {utilization}, target {target['utilization_pct']}")
    chains = int(settings.get("SCAN_CHAINS", "0"))
    report.check("settings chains", chains == target["chains"],
                 f"SCAN_CHAINS {chains}, target {target['chains']}")
    top = settings.get("MAX_ROUTING_LAYER", "")
    report.check("settings top layer", top == target["top_layer"],
                 f"MAX_ROUTING_LAYER {top}, target {target['top_layer']}")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    report.check("settings bottom layer",
                 bottom in LAYER_ORDER and LAYER_ORDER.index(bottom) <= LAYER_ORDER.index(top or "Metal1"),
                 f"MIN_ROUTING_LAYER {bottom}")


def check_outline(report, block, target):
    die = block.getDieArea()
    aspect = die.dy() / die.dx()
    report.check("outline aspect", abs(aspect / target["aspect"] - 1) <= ASPECT_TOLERANCE,
                 f"die {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, "
                 f"height/width {aspect:.4f}, target {target['aspect']}")


def check_utilization(report, block, synth_block, target):
    # Starting utilization: the synthesized cells without ABC's buffers, and the macros.
    area = 0
    for inst in synth_block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and re.match(r"sg13g2_buf_\d+$", master.getName()):
            continue
        area += master.getWidth() * master.getHeight()
    core = block.getCoreArea()
    utilization = 100.0 * area / box_area(core)
    report.check("starting utilization",
                 abs(utilization - target["utilization_pct"]) <= UTILIZATION_TOLERANCE_PCT,
                 f"{utilization:.2f}% of the core, target {target['utilization_pct']}%",
                 utilization)
    placed = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts())
    print(f"INFO placed utilization {100.0 * placed / box_area(core):.2f}% with scan and repair")


def check_macros(report, block, settings, legal):
    core = block.getCoreArea()
    halo = [float(value) for value in settings.get("SRAM_HALO", "0 0").split()]
    halo_x = int(round(halo[0] * block.getDbUnitsPerMicron()))
    halo_y = int(round(halo[1] * block.getDbUnitsPerMicron()))
    for side in ("west", "east"):
        pattern = settings.get(f"SRAM_{side.upper()}", "")
        inst = find_macro(block, pattern)
        if inst is None:
            report.check(f"macro {side}", False, f"{pattern} matches no single macro")
            continue
        box = rect(inst.getBBox())
        upright = box.dy() > box.dx()
        against = box.xMin() == core.xMin() if side == "west" else box.xMax() == core.xMax()
        flush = box.yMax() == core.yMax()
        pins = [shape for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"
                for shape in iterm.getGeometries()]
        pin_x = sum((rect.xMin() + rect.xMax()) / 2 for _, rect in pins) / max(1, len(pins))
        centre_x = (box.xMin() + box.xMax()) / 2
        facing = pin_x > centre_x if side == "west" else pin_x < centre_x
        report.check(f"macro {side} orientation", upright and against and flush and facing,
                     f"{inst.getName()} {inst.getOrient()}, upright {upright}, "
                     f"against the {side} edge {against}, flush north {flush}, pins to the centre {facing}")

        # Keep-out: no cell and no row inside the halo
        keep_out = odb.Rect(max(box.xMin() - halo_x, core.xMin()), max(box.yMin() - halo_y, core.yMin()),
                            min(box.xMax() + halo_x, core.xMax()), min(box.yMax() + halo_y, core.yMax()))
        # Before legalization the placer can leave a cell over the macro or its halo, and
        # only the rows are judged. The legal placement is judged cell by cell.
        intruders = [other.getName() for other in block.getInsts()
                     if other != inst and other.isPlaced() and overlaps(rect(other.getBBox()), keep_out)]
        rows = [row.getName() for row in block.getRows() if overlaps(rect(row.getBBox()), keep_out)]
        if legal:
            report.check(f"macro {side} keep-out", not intruders and not rows and halo_x > 0,
                         f"halo {halo[0]} x {halo[1]} um, {len(intruders)} cells and {len(rows)} rows inside"
                         + (f" (first {intruders[0]})" if intruders else ""))
        else:
            report.check(f"macro {side} keep-out rows", not rows and halo_x > 0,
                         f"halo {halo[0]} x {halo[1]} um, {len(rows)} rows inside")
            print(f"INFO macro {side} keep-out: {len(intruders)} cells inside before legalization")

def check_pins(report, block, settings, target):
    die = block.getDieArea()
    layer = settings.get("PIN_LAYER", "")
    wrong = []
    positions = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        boxes = [box for pin in pins for box in pin.getBoxes()]
        if len(pins) != 1 or not boxes or pins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            wrong.append(f"{bterm.getName()} unplaced")
            continue
        box = boxes[0]
        if target["pin_edge"] == "south" and box.yMin() != die.yMin():
            wrong.append(f"{bterm.getName()} off the south edge")
        if box.getTechLayer().getName() != layer:
            wrong.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
        positions[bterm.getName()] = (box.xMin() + box.xMax()) / 2
    report.check("pin sides", not wrong,
                 f"{len(positions)} signal pins on the {target['pin_edge']} edge on {layer}"
                 + (f", {len(wrong)} wrong, first {wrong[0]}" if wrong else ""))

    core = block.getCoreArea()
    centre = (core.xMin() + core.xMax()) / 2
    clock = positions.get("clk")
    report.check("clock pin", clock is not None
                 and abs(microns(block, clock - centre)) <= CLOCK_PIN_TOLERANCE_UM,
                 f"clk at {microns(block, clock or 0):.2f} um, core centre {microns(block, centre):.2f} um")

    # Order files among the pin lists keep their order, west to east, all west of clk.
    for entry in settings.get("PIN_SOUTH_WEST", "").split():
        if not entry.endswith(".txt"):
            continue
        names = [line.strip() for line in open(entry) if line.strip()]
        xs = [positions.get(name) for name in names]
        ordered = None not in xs and all(first < second for first, second in zip(xs, xs[1:]))
        west = None not in xs and clock is not None and max(xs) < clock
        report.check(f"pin order {os.path.basename(entry)}", ordered and west,
                     f"{len(names)} pins in file order {ordered}, west of clk {west}")


def check_scan(report, block, target):
    flops = {inst.getName(): inst for inst in block.getInsts()
             if inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None}

    def next_flop_or_port(net, seen):
        # Follow the net through buffers and inverters to the next SCD pin or scan_out port.
        pending = [net]
        while pending:
            current = pending.pop()
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            for bterm in current.getBTerms():
                if bterm.getName().startswith("scan_out"):
                    return ("port", bterm.getName())
            for iterm in current.getITerms():
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if pin == "SCD" and inst.getName() in flops:
                    return ("flop", inst)
                inputs = [other for other in inst.getITerms() if other.isInputSignal()]
                outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
                if iterm.isInputSignal() and len(inputs) == 1 and len(outputs) == 1 \
                        and inst.getName() not in flops:
                    pending.append(outputs[0].getNet())
        return (None, None)

    def first_stage(inst):
        net = inst.findITerm("Q").getNet()
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()
                 and iterm.getMTerm().getName() != "SCD"] if net else []
        return (len(loads) == 1 and loads[0].getMTerm().getName() == "D"
                and loads[0].getInst().getName() in flops)

    chains = []
    placed = set()
    problems = []
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        bterm = block.findBTerm(f"scan_in[{index}]")
        kind, item = next_flop_or_port(bterm.getNet(), set())
        length = 0
        last = None
        while kind == "flop" and length <= len(flops):
            if item.getName() in placed:
                problems.append(f"{item.getName()} in two chains")
                break
            placed.add(item.getName())
            length += 1
            last = item
            kind, item = next_flop_or_port(item.findITerm("Q").getNet(), set())
        if kind != "port" or item != f"scan_out[{index}]":
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        if last is not None and first_stage(last):
            problems.append(f"chain {index} ends on the first stage {last.getName()}")
        chains.append(length)
        index += 1
    stitched = [length for length in chains if length > 0]
    report.check("scan chains", len(stitched) == target["chains"] and not problems,
                 f"{len(stitched)} chains of {chains}, target {target['chains']}"
                 + (f", {problems[0]}" if problems else ""))
    report.check("scan coverage", len(placed) == len(flops) and len(flops) > 0,
                 f"{len(placed)} of {len(flops)} scan flops in chains")
    if stitched:
        spread = (max(stitched) - min(stitched)) / (sum(stitched) / len(stitched))
        report.check("scan balance", spread <= CHAIN_SPREAD,
                     f"longest and shortest differ by {100 * spread:.2f}%")


def check_layers(report, block, target):
    top = LAYER_ORDER.index(target["top_layer"])
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in LAYER_ORDER \
                    and LAYER_ORDER.index(layer.getName()) > top:
                high.add(net.getName())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if LAYER_ORDER.index(box.getTechLayer().getName()) > top:
                    high.add(bterm.getName())
    report.check("signal layers", not high,
                 f"no signal wire or pin above {target['top_layer']}"
                 + (f", {len(high)} do, first {sorted(high)[0]}" if high else ""))

    supply = set()
    pin_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply.add(box.getTechLayer().getName())
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                pin_layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
    report.check("supply layers", supply == target["supply_layers"],
                 f"grid on {sorted(supply)}, target {sorted(target['supply_layers'])}")
    report.check("supply pins", pin_layers == {target["supply_pin_layer"]},
                 f"supply pins on {sorted(pin_layers)}, target {target['supply_pin_layer']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--synth-odb", help="synthesized database, 1_synth.odb beside --odb by default")
    parser.add_argument("--level", default="lrp_rx")
    parser.add_argument("--project", help="project root, two folders above --config by default")
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is from global placement, before legalization")
    parser.add_argument("--target", action="append", default=[],
                        help="NAME=VALUE in place of a target, to see a check fail")
    args = parser.parse_args()

    target = dict(TARGETS[args.level])
    for override in args.target:
        name, value = override.split("=", 1)
        target[name] = type(target[name])(value)
    settings = read_settings(args.config, args.project)

    database = odb.read_db(odb.dbDatabase.create(), args.odb)
    synth_path = args.synth_odb or os.path.join(os.path.dirname(args.odb), "1_synth.odb")
    synth = odb.read_db(odb.dbDatabase.create(), synth_path)
    if database is None or synth is None:
        print(f"FAIL databases: cannot read {args.odb} or {synth_path}")
        sys.exit(1)
    block = database.getChip().getBlock()

    project = args.project or os.path.join(os.path.dirname(os.path.abspath(args.config)), "..", "..")
    report = Report(read_pending(project))
    check_settings(report, settings, target)
    check_outline(report, block, target)
    check_utilization(report, block, synth.getChip().getBlock(), target)
    check_macros(report, block, settings, not args.global_placement)
    check_pins(report, block, settings, target)
    check_scan(report, block, target)
    check_layers(report, block, target)

    print(f"{'FLOORPLAN FAIL' if report.failures else 'FLOORPLAN PASS'} "
          f"({report.failures} failed, {report.listed} pending)")
    sys.exit(1 if report.failures else 0)


main()
