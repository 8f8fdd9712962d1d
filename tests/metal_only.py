import argparse
import collections
import os
import re
import sys

import odb

FILLER = re.compile(r"^sg13g2_(fill|decap)_\d+$")
SUPPLY = ("POWER", "GROUND")
WIRE_OPCODE_MASK = 0x1F
WIRE_RECT = 14
LISTED = 50

# read_db aborts the whole process on a file that is not a database, so the first bytes are
# checked before it is called.
DATABASE_MAGIC = b"EHTABDAN"

KINDS = ("instance", "pin", "net", "port", "floorplan", "block master")


class Unusable(Exception):
    pass


# DATABASES
def load(path):
    if not os.path.isfile(path):
        raise Unusable(f"no database {path}")
    with open(path, "rb") as handle:
        if handle.read(len(DATABASE_MAGIC)) != DATABASE_MAGIC:
            raise Unusable(f"{path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        raise Unusable(f"{path} holds no block")
    if not block.getInsts():
        raise Unusable(f"{path} has an empty block")
    return db, block


def instance_class(master):
    if master.isBlock():
        return "macro"
    if master.getType() == "CORE_SPACER" or FILLER.match(master.getName()):
        return "filler"
    return "standard"


def net_name(term):
    net = term.getNet()
    return net.getName() if net is not None else None


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def rect(area):
    return (area.xMin(), area.yMin(), area.xMax(), area.yMax())


# WIRE SIGNATURES
def patch_offsets(wire):
    # The decoder's getRect returns its corners through references, which the Python binding
    # cannot do, so they are read from the opcode stream (RECT and three operands).
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_RECT:
            offsets.append(tuple(wire.getData(index + step) for step in range(4)))
    return offsets


def wire_shapes(net, lengths):
    """Sorted wires, vias and patches of a net's routing, independent of the encoding order."""
    wire = net.getWire()
    if wire is None:
        return ()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    offsets = patch_offsets(wire)
    shapes = []
    layer = None
    rule = ""
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            rule = ""
            last = None
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule().getNonDefaultRule().getName()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                extension = -1
            else:
                x, y, extension = decoder.getPoint_ext()
            if last is not None and (x, y) != last:
                start, end = sorted([last, (x, y)])
                shapes.append(("wire", layer, *start, *end, rule, extension))
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            layer = top if layer == bottom else bottom
            shapes.append(("via", via.getName(), *(last or (0, 0)), 0, 0, "", 0))
            lengths["vias"] += 1
        elif opcode == odb.dbWireDecoder.RECT:
            if not offsets or last is None:
                raise Unusable(f"net {net.getName()}: patch without a reference point")
            x0, y0, x1, y1 = offsets.pop(0)
            shapes.append(("patch", layer, last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1, "", 0))
    return tuple(sorted(shapes))


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                shapes.append((via.getName(), *shape.getViaXY()))
            else:
                shapes.append((shape.getTechLayer().getName(), *box(shape)))
    return tuple(sorted(shapes))


# SNAPSHOT
def snapshot(db, block):
    view = {"block": block.getName(), "units": block.getDbUnitsPerMicron(),
            "die": rect(block.getDieArea()), "core": rect(block.getCoreArea()),
            "layers": [layer.getName() for layer in db.getTech().getLayers()]}

    view["instances"] = {}
    view["pins"] = {}
    view["filler_signals"] = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = instance_class(master)
        view["instances"][inst.getName()] = (kind, master.getName(), *inst.getLocation(),
                                             inst.getOrient(), inst.getPlacementStatus())
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if kind != "filler":
                view["pins"][(inst.getName(), iterm.getMTerm().getName())] = net_name(iterm)
            elif net is not None and net.getSigType() not in SUPPLY:
                view["filler_signals"].append(f"{inst.getName()}/{iterm.getMTerm().getName()}")

    view["nets"] = {}
    view["wires"] = {}
    view["special"] = {}
    view["lengths"] = collections.Counter()
    for net in block.getNets():
        view["nets"][net.getName()] = net.getSigType()
        if net.isSpecial():
            view["special"][net.getName()] = special_shapes(net)
        view["wires"][net.getName()] = wire_shapes(net, view["lengths"])

    view["ports"] = {}
    view["port_shapes"] = {}
    for bterm in block.getBTerms():
        view["ports"][bterm.getName()] = (net_name(bterm), bterm.getIoType(), bterm.getSigType())
        view["port_shapes"][bterm.getName()] = tuple(sorted(
            (pin.getPlacementStatus(), shape.getTechLayer().getName(), *box(shape))
            for pin in bterm.getBPins() for shape in pin.getBoxes()))

    view["fills"] = len(block.getFills())

    view["rows"] = {}
    for row in block.getRows():
        view["rows"][row.getName()] = (row.getSite().getName(), *row.getOrigin(), row.getOrient(),
                                       row.getDirection(), row.getSiteCount(), row.getSpacing())

    view["masters"] = {}
    for library in db.getLibs():
        for master in library.getMasters():
            if not master.isBlock():
                continue
            terms = []
            for mterm in master.getMTerms():
                shapes = sorted((shape.getTechLayer().getName(), *box(shape))
                                for pin in mterm.getMPins() for shape in pin.getGeometry()
                                if shape.getTechLayer() is not None)
                terms.append((mterm.getName(), mterm.getIoType(), mterm.getSigType(), tuple(shapes)))
            obstructions = sorted((shape.getTechLayer().getName(), *box(shape))
                                  for shape in master.getObstructions() if shape.getTechLayer() is not None)
            view["masters"][master.getName()] = (master.getWidth(), master.getHeight(), *master.getOrigin(),
                                                 tuple(sorted(terms)), tuple(obstructions))
    return view


# COMPARISON
def compare_maps(before, after, kind, noun, differences, show=True):
    """Added, removed and changed keys of two maps, as difference lines of one kind."""
    for name in sorted(set(before) - set(after)):
        differences[kind].append(f"{noun} {name} removed")
    for name in sorted(set(after) - set(before)):
        differences[kind].append(f"{noun} {name} added")
    compared = 0
    for name in sorted(set(before) & set(after)):
        compared += 1
        if before[name] != after[name]:
            change = f" {before[name]} -> {after[name]}" if show else ""
            differences[kind].append(f"{noun} {name} changed{change}")
    return compared


def compare(before, after):
    differences = {kind: [] for kind in KINDS}
    counted = {}

    # FLOORPLAN
    for key, noun in (("block", "block name"), ("units", "database units per micron"),
                      ("die", "die area"), ("core", "core area")):
        if before[key] != after[key]:
            differences["floorplan"].append(f"{noun} changed {before[key]} -> {after[key]}")
    counted["rows"] = compare_maps(before["rows"], after["rows"], "floorplan", "row", differences)
    counted["block masters"] = compare_maps(before["masters"], after["masters"], "block master", "master",
                                            differences, show=False)

    # INSTANCES
    fixed = {name for view in (before, after) for name, entry in view["instances"].items()
             if entry[0] != "filler"}
    counted["instances"] = 0
    units = before["units"]
    for name in sorted(fixed):
        old, new = before["instances"].get(name), after["instances"].get(name)
        if old is None or new is None:
            state = "added" if old is None else "removed"
            entry = new or old
            differences["instance"].append(f"instance {name} ({entry[0]} {entry[1]}) {state}")
            continue
        counted["instances"] += 1
        if old[1] != new[1]:
            differences["instance"].append(f"instance {name} master {old[1]} -> {new[1]}")
        if old[2:4] != new[2:4]:
            differences["instance"].append(f"instance {name} location ({old[2] / units:.3f}, {old[3] / units:.3f}) "
                                           f"-> ({new[2] / units:.3f}, {new[3] / units:.3f})")
        if old[4] != new[4]:
            differences["instance"].append(f"instance {name} orientation {old[4]} -> {new[4]}")
        if old[5] != new[5]:
            differences["instance"].append(f"instance {name} placement status {old[5]} -> {new[5]}")

    # PINS
    kept = {name for name in fixed if name in before["instances"] and name in after["instances"]}
    counted["pins"] = 0
    for key in sorted(set(before["pins"]) & set(after["pins"])):
        if key[0] not in kept:
            continue
        counted["pins"] += 1
        if before["pins"][key] != after["pins"][key]:
            differences["pin"].append(f"pin {key[0]}/{key[1]} net {before['pins'][key]} -> {after['pins'][key]}")
    differences["pin"] += [f"pin {name} of a filler cell on a signal net" for name in after["filler_signals"]]

    # NETS AND PORTS
    counted["nets"] = compare_maps(before["nets"], after["nets"], "net", "net", differences)
    counted["ports"] = compare_maps(before["ports"], after["ports"], "port", "port", differences)
    return differences, counted


def filler_changes(before, after):
    old = {name: entry for name, entry in before["instances"].items() if entry[0] == "filler"}
    new = {name: entry for name, entry in after["instances"].items() if entry[0] == "filler"}
    changed = sum(1 for name in set(old) & set(new) if old[name] != new[name])
    return len(set(new) - set(old)), len(set(old) - set(new)), changed


def changed_keys(before, after, names):
    return sum(1 for name in names if before.get(name) != after.get(name))


# REPORT
def class_counts(view):
    counts = collections.Counter(entry[0] for entry in view["instances"].values())
    return ", ".join(f"{kind} {counts[kind]}" for kind in ("standard", "macro", "filler"))


def summary(args, before, after, differences, counted):
    units = before["units"]
    shared_nets = sorted(set(before["nets"]) & set(after["nets"]))
    routed = sum(1 for name in shared_nets if before["wires"][name] or after["wires"][name])
    rewired = changed_keys(before["wires"], after["wires"], shared_nets)
    supply = sorted(set(before["special"]) & set(after["special"]))
    shared_ports = sorted(set(before["port_shapes"]) & set(after["port_shapes"]))
    added, removed, changed = filler_changes(before, after)

    lines = [
        f"before {args.before}",
        f"after {args.after}",
        f"instances before: {class_counts(before)}",
        f"instances after: {class_counts(after)}",
        "compared: " + ", ".join(f"{noun} {count}" for noun, count in counted.items()),
        "",
        "differences: " + ", ".join(f"{kind} {len(differences[kind])}" for kind in KINDS),
        "",
        "changed wiring",
        f"nets with a changed wire {rewired} of {routed} routed",
        f"supply nets with changed special wiring {changed_keys(before['special'], after['special'], supply)} "
        f"of {len(supply)}",
        f"ports with changed pin shapes "
        f"{changed_keys(before['port_shapes'], after['port_shapes'], shared_ports)} of {len(shared_ports)}",
        f"filler cells added {added}, removed {removed}, changed {changed}",
        f"metal fill shapes {before['fills']} -> {after['fills']}",
        "",
        f"{'layer':<10} {'before um':>12} {'after um':>12}",
    ]
    for layer in before["layers"]:
        if not (before["lengths"][layer] or after["lengths"][layer]):
            continue
        lines.append(f"{layer:<10} {before['lengths'][layer] / units:>12.1f} {after['lengths'][layer] / units:>12.1f}")
    lines.append(f"{'vias':<10} {before['lengths']['vias']:>12} {after['lengths']['vias']:>12}")

    listed = []
    for kind in KINDS:
        found = differences[kind]
        listed += [f"MISS {line}" for line in found[:LISTED]]
        if len(found) > LISTED:
            listed.append(f"MISS ... and {len(found) - LISTED} more {kind} differences")
    return lines, listed


def finish(lines, failed, report):
    verdict = f"METAL ONLY {'FAIL' if failed else 'PASS'}"
    text = "\n".join(lines + [verdict]) + "\n"
    print(text, end="")
    if report:
        with open(report, "w") as handle:
            handle.write(text)
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description="A post-route stage against its input: wiring changes only")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--report", help="file for the summary and every listed difference")
    args = parser.parse_args()

    try:
        before = snapshot(*load(args.before))
        after = snapshot(*load(args.after))
    except Unusable as problem:
        finish([f"ERROR: {problem}"], True, args.report)

    differences, counted = compare(before, after)
    lines, listed = summary(args, before, after, differences, counted)
    if listed:
        lines += [""] + listed
    finish(lines, bool(listed), args.report)


if __name__ == "__main__":
    main()
