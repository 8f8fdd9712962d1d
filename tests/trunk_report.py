import argparse
import collections
import os
import re
import sys

import odb

TRUNK_LAYERS = ("Metal4", "Metal5")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK"), "sg13g2_lgcp_1": ("CLK", "GCLK")}
MEMORY = re.compile(r"^RM_IHPSG13_")
REGISTER_CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
WIRE_OPCODE_MASK = 0x1F
WIRE_RECT = 14

# A Metal1 to Metal3 wire of a trunk net is pin access where every point of it lies within
# this distance of a pin of the same net. The via stack from a pin up to Metal4 lands on the
# nearest free trunk track, and at the trunk pitch of 0.82 um 3 um leaves three tracks on each
# side. It is less than a row (3.78 um), so a stub never reaches past the next row. Two pins
# less than 6 um apart, such as a partition's clk pin and the buffer placed beside it, may
# be joined below Metal4.
PIN_ACCESS_UM = 3.0


# CLOCK NETWORK
def tree_output(iterm):
    inst = iterm.getInst()
    master = inst.getMaster().getName()
    pin = iterm.getMTerm().getName()
    if BUFFER.match(master) and iterm.getIoType() == "INPUT":
        outputs = [term for term in inst.getITerms() if term.getIoType() == "OUTPUT"]
    elif master in CLOCK_GATES and pin == CLOCK_GATES[master][0]:
        outputs = [inst.findITerm(CLOCK_GATES[master][1])]
    else:
        return None
    return [term.getNet() for term in outputs if term is not None and term.getNet() is not None]


def sink_kind(iterm):
    if tree_output(iterm) is not None:
        return "tree"
    master = iterm.getInst().getMaster()
    if master.getType() == "CORE_ANTENNACELL":
        return "diode"
    if master.isBlock():
        return "memory" if MEMORY.match(master.getName()) else "partition"
    if iterm.getMTerm().getName() in REGISTER_CLOCK_PINS:
        return "register"
    return "other"


def trace_clock(block, ports):
    """Net name to (net, sinks by kind, below a clock gate) for every net of the clock tree."""
    nets = {}
    frontier = []
    for name in ports:
        port = block.findBTerm(name)
        if port is None or port.getNet() is None:
            raise SystemExit(f"ERROR: clock port {name} not found or unconnected")
        frontier.append((port.getNet(), False))
    while frontier:
        net, gated = frontier.pop()
        if net.getName() in nets:
            continue
        sinks = collections.Counter()
        for iterm in net.getITerms():
            if iterm.getIoType() == "OUTPUT":
                continue
            kind = sink_kind(iterm)
            sinks[kind] += 1
            if kind == "tree":
                below = gated or iterm.getInst().getMaster().getName() in CLOCK_GATES
                frontier.extend((output, below) for output in tree_output(iterm))
        nets[net.getName()] = (net, sinks, gated)
    return nets


# WIRES
def other_layer(via, layer):
    bottom, top = via.getBottomLayer(), via.getTopLayer()
    return top if layer.getName() == bottom.getName() else bottom


def patch_offsets(wire):
    # The decoder's getRect returns its corners through references, which the Python binding
    # cannot do, so they are read from the opcode stream (RECT and three operands).
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_RECT:
            offsets.append(tuple(wire.getData(index + step) for step in range(4)))
    return offsets


def segments(net):
    """(layer, width, x0, y0, x1, y1, kind) for every wire and patch of a net."""
    wire = net.getWire()
    if wire is None:
        return []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    offsets = patch_offsets(wire)
    found = []
    layer = None
    rule = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            rule = None
            last = None
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()
            if last is not None and (x, y) != last:
                width = rule.getWidth() if rule is not None else layer.getWidth()
                found.append((layer, width, *last, x, y, "wire"))
            last = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layer = other_layer(via, layer)
            if rule is not None:
                rule = rule.getNonDefaultRule().getLayerRule(layer)
        elif opcode == odb.dbWireDecoder.RECT:
            if not offsets or last is None:
                raise SystemExit(f"ERROR: {net.getName()}: patch without a reference point")
            x0, y0, x1, y1 = offsets.pop(0)
            box = (last[0] + min(x0, x1), last[1] + min(y0, y1), last[0] + max(x0, x1), last[1] + max(y0, y1))
            width = min(box[2] - box[0], box[3] - box[1])
            if box[2] - box[0] >= box[3] - box[1]:
                middle = (box[1] + box[3]) // 2
                found.append((layer, width, box[0], middle, box[2], middle, "patch"))
            else:
                middle = (box[0] + box[2]) // 2
                found.append((layer, width, middle, box[1], middle, box[3], "patch"))
    if offsets:
        raise SystemExit(f"ERROR: {net.getName()}: {len(offsets)} patches left over after decoding")
    return found


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        boxes.append((iterm.getInst().getName() + "/" + iterm.getMTerm().getName(), iterm.getBBox()))
    for bterm in net.getBTerms():
        boxes.append((bterm.getName(), bterm.getBBox()))
    return boxes


def near_pins(segment, boxes, reach):
    _, _, x0, y0, x1, y1, _ = segment
    along_x = y0 == y1
    across = y0 if along_x else x0
    low, high = (min(x0, x1), max(x0, x1)) if along_x else (min(y0, y1), max(y0, y1))
    spans = []
    for name, box in boxes:
        if along_x and box.yMin() - reach <= across <= box.yMax() + reach:
            spans.append((box.xMin() - reach, box.xMax() + reach, name))
        elif not along_x and box.xMin() - reach <= across <= box.xMax() + reach:
            spans.append((box.yMin() - reach, box.yMax() + reach, name))
    used = []
    for start, end, name in sorted(spans):
        if start > low:
            break
        if end > low:
            used.append(name)
            low = end
        if low >= high:
            return used
    return None


# RULE
def rule_misses(rule, layers, unit):
    misses = []
    for layer in layers:
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is None:
            misses.append(f"rule {rule.getName()} has no {layer.getName()} entry")
            continue
        if layer_rule.getWidth() < 2 * layer.getWidth():
            misses.append(f"rule {rule.getName()} {layer.getName()} width {layer_rule.getWidth() / unit:.3f} um "
                          f"is below twice the default {layer.getWidth() / unit:.3f} um")
        if layer_rule.getSpacing() < 2 * layer.getSpacing():
            misses.append(f"rule {rule.getName()} {layer.getName()} spacing {layer_rule.getSpacing() / unit:.3f} um "
                          f"is below twice the default {layer.getSpacing() / unit:.3f} um")
    return misses


def judge(segment, rule, boxes, lowest_trunk, reach):
    layer, width, _, _, _, _, kind = segment
    if kind == "patch":
        return "patch"
    if layer.getRoutingLevel() < lowest_trunk:
        pins = near_pins(segment, boxes, reach)
        return f"pin access {' '.join(pins)}" if pins else "MISS below Metal4"
    needed = 2 * layer.getWidth()
    if rule is not None and rule.getLayerRule(layer) is not None:
        needed = max(needed, rule.getLayerRule(layer).getWidth())
    return "MISS single width" if width < needed else "ok"


def main():
    parser = argparse.ArgumentParser(description="Clock trunk wires by layer and width")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--clock", action="append", help="clock port (default clk)")
    parser.add_argument("--report", help="file for the summary and every trunk wire")
    args = parser.parse_args()
    ports = args.clock or ["clk"]

    if not os.path.isfile(args.odb):
        raise SystemExit(f"ERROR: no database {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    unit = block.getDbUnitsPerMicron()
    trunk_layers = [tech.findLayer(name) for name in TRUNK_LAYERS]
    if None in trunk_layers:
        raise SystemExit("ERROR: trunk layers missing from the technology")
    lowest_trunk = min(layer.getRoutingLevel() for layer in trunk_layers)
    reach = round(PIN_ACCESS_UM * unit)

    # CLOCK NETS
    clock = trace_clock(block, ports)
    trunks = {}
    sink_totals = collections.Counter()
    for name, (net, sinks, gated) in clock.items():
        sink_totals.update(sinks)
        if not (sinks["register"] or sinks["memory"] or sinks["other"]):
            trunks[name] = (net, gated)
    gated_trunks = sum(1 for _, gated in trunks.values() if gated)

    # SEGMENTS
    listing = []
    summary = collections.defaultdict(lambda: [0, 0.0])
    missed = collections.Counter()
    no_rule = []
    unrouted = []
    rules = {}
    access = 0
    for name in sorted(trunks):
        net, gated = trunks[name]
        rule = net.getNonDefaultRule()
        if rule is None:
            no_rule.append(name)
        else:
            rules[rule.getName()] = rule
        found = segments(net)
        if not any(segment[-1] == "wire" for segment in found):
            unrouted.append(name)
        boxes = pin_boxes(net)
        for segment in found:
            layer, width, x0, y0, x1, y1, kind = segment
            length = (abs(x1 - x0) + abs(y1 - y0)) / unit
            verdict = judge(segment, rule, boxes, lowest_trunk, reach)
            access += verdict.startswith("pin access")
            if verdict.startswith("MISS"):
                missed[name] += 1
            summary[(layer.getRoutingLevel(), layer.getName(), width, kind)][0] += 1
            summary[(layer.getRoutingLevel(), layer.getName(), width, kind)][1] += length
            if kind == "patch":
                continue
            listing.append(f"{name} {layer.getName()} width {width / unit:.3f} length {length:.2f} "
                           f"({x0 / unit:.2f} {y0 / unit:.2f}) ({x1 / unit:.2f} {y1 / unit:.2f}) {verdict}")

    problems = []
    for rule in rules.values():
        problems += rule_misses(rule, trunk_layers, unit)
    if not trunks:
        problems.append("no trunk nets found")
    problems += [f"unrouted trunk net {name}" for name in unrouted]

    # REPORT
    missed_gated = sum(1 for name in missed if trunks[name][1])
    no_rule_gated = sum(1 for name in no_rule if trunks[name][1])
    lines = [
        f"database {args.odb}",
        f"clock ports {' '.join(ports)}",
        f"clock nets {len(clock)}, trunk nets {len(trunks)} ({gated_trunks} below a clock gate), "
        f"leaf nets {len(clock) - len(trunks)}",
        "clock sinks " + ", ".join(f"{kind} {count}" for kind, count in sorted(sink_totals.items())),
    ]
    for layer in trunk_layers:
        lines.append(f"{layer.getName()} default width {layer.getWidth() / unit:.3f} "
                     f"spacing {layer.getSpacing() / unit:.3f}, " + ", ".join(
                         f"{rule.getName()} width {rule.getLayerRule(layer).getWidth() / unit:.3f} "
                         f"spacing {rule.getLayerRule(layer).getSpacing() / unit:.3f}"
                         for rule in rules.values() if rule.getLayerRule(layer) is not None))
    lines += [
        f"trunk nets with a trunk rule {len(trunks) - len(no_rule)}, "
        f"without any rule {len(no_rule)} ({no_rule_gated} below a clock gate)",
        f"pin access within {PIN_ACCESS_UM} um of a pin of the net, {access} segments",
        "",
        f"{'layer':<10} {'kind':<6} {'width um':>8} {'segments':>9} {'length um':>11}",
    ]
    for key in sorted(summary):
        count, length = summary[key]
        lines.append(f"{key[1]:<10} {key[3]:<6} {key[2] / unit:>8.3f} {count:>9} {length:>11.1f}")
    lines.append("")
    lines += [f"MISS {problem}" for problem in problems]
    lines.append(f"missed wire segments {sum(missed.values())} on {len(missed)} trunk nets "
                 f"({missed_gated} below a clock gate, {len(set(missed) - set(no_rule))} with a trunk rule)")
    failed = bool(missed or no_rule or problems)
    verdict = f"TRUNK REPORT {'FAIL' if failed else 'PASS'}"
    print("\n".join(lines + [verdict]))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n\n")
            handle.write("".join(f"no trunk rule on {name}\n" for name in no_rule) + "\n")
            handle.write("\n".join(listing) + "\n\n" + verdict + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
