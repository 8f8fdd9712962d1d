import argparse
import bisect
import collections
import os
import statistics
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trunk_report  # noqa: E402

BLOCK_PIN_UM = 15.0
SPREAD_NET_UM = 30.0
TRUNK_LAYER = "Metal4"
CAUSES = ("block clk pin", "pin-access drop", "run inside pin gcells", "off guide", "other")
RULES = (
    ("block clk pin", "The net has a block pin (a clock port of the block, or a pin of an instance "
     "whose master is a block) and every point of the segment lies within 15 um of that pin."),
    ("pin-access drop", "One end lies within 3 um of a cell pin of the net and the other end carries a "
     "via stack up to Metal4 of the same net (straight), or the segment belongs to a run of touching "
     "Metal1 to Metal3 wires that comes within 3 um of exactly one pin of the net, a cell pin, and "
     "climbs to Metal4 (bent). A drop longer than a gcell is marked long."),
    ("run inside pin gcells", "Both ends lie in gcells that contain a pin of the net and the segment is "
     "covered by the net's guides on its own layer."),
    ("off guide", "The segment is not covered by the net's guides on its own layer, or the net has no "
     "guides at all."),
    ("other", "Everything else."),
)


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def load(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    return db


def um(value, unit):
    return value / unit


# WIRE VIAS
def via_points(net):
    """(x, y, via) for every via of a net's routed wire."""
    wire = net.getWire()
    if wire is None:
        return []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = []
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            last = tuple(decoder.getPoint()[:2])
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            if last is not None:
                found.append((last[0], last[1], via))
    return found


def climbs_to(point, level, vias_at, target):
    while level < target:
        step = [via.getTopLayer().getRoutingLevel() for via in vias_at.get(point, [])
                if via.getBottomLayer().getRoutingLevel() == level]
        if not step:
            return False
        level = max(step)
    return True


# LOW RUNS
def low_runs(net, trunk_level, vias):
    """Group the wires below the trunk layer that touch each other into runs, keyed by segment."""
    parent = {}

    def root(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(first, second):
        parent[root(first)] = root(second)

    low = [segment for segment in trunk_report.segments(net)
           if segment[-1] == "wire" and segment[0].getRoutingLevel() < trunk_level]
    for layer, _, x0, y0, x1, y1, _ in low:
        join((x0, y0, layer.getRoutingLevel()), (x1, y1, layer.getRoutingLevel()))
    for x, y, via in vias:
        top = via.getTopLayer().getRoutingLevel()
        if top < trunk_level:
            join((x, y, via.getBottomLayer().getRoutingLevel()), (x, y, top))
    runs = collections.defaultdict(list)
    for segment in low:
        runs[root((segment[2], segment[3], segment[0].getRoutingLevel()))].append(segment)
    return {segment: run for run in runs.values() for segment in run}


# GEOMETRY
def box_distance(x, y, box):
    dx = max(box.xMin() - x, 0, x - box.xMax())
    dy = max(box.yMin() - y, 0, y - box.yMax())
    return max(dx, dy)


def segment_within(segment, box, reach):
    _, _, x0, y0, x1, y1, _ = segment
    return box_distance(x0, y0, box) <= reach and box_distance(x1, y1, box) <= reach


def covered(segment, boxes):
    """True when the centre line of a segment lies inside the union of boxes."""
    _, _, x0, y0, x1, y1, _ = segment
    along_x = y0 == y1
    across = y0 if along_x else x0
    low, high = (min(x0, x1), max(x0, x1)) if along_x else (min(y0, y1), max(y0, y1))
    spans = []
    for box in boxes:
        if along_x and box.yMin() <= across <= box.yMax():
            spans.append((box.xMin(), box.xMax()))
        elif not along_x and box.xMin() <= across <= box.xMax():
            spans.append((box.yMin(), box.yMax()))
    for start, end in sorted(spans):
        if start > low:
            return False
        low = max(low, end)
        if low >= high:
            return True
    return low >= high


def gcell_of(grid_x, grid_y, x, y):
    return (max(0, bisect.bisect_right(grid_x, x) - 1), max(0, bisect.bisect_right(grid_y, y) - 1))


def gcells_of_box(grid_x, grid_y, box):
    low = gcell_of(grid_x, grid_y, box.xMin(), box.yMin())
    high = gcell_of(grid_x, grid_y, box.xMax(), box.yMax())
    return {(i, j) for i in range(low[0], high[0] + 1) for j in range(low[1], high[1] + 1)}


# METAL4 OCCUPANCY
class Occupancy:
    """Metal4 shapes of every net, special net and block, bucketed by x."""

    def __init__(self, bucket):
        self.bucket = bucket
        self.columns = collections.defaultdict(list)

    def add(self, x0, y0, x1, y1, owner):
        for column in range(x0 // self.bucket, x1 // self.bucket + 1):
            self.columns[column].append((x0, y0, x1, y1, owner))

    def near(self, x0, y0, x1, y1):
        seen = set()
        for column in range(x0 // self.bucket, x1 // self.bucket + 1):
            for shape in self.columns.get(column, []):
                if shape in seen:
                    continue
                seen.add(shape)
                if shape[0] < x1 and shape[2] > x0 and shape[1] < y1 and shape[3] > y0:
                    yield shape


def via_boxes_on(via, layer_name, x, y):
    return [(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes()
            if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name]


def metal4_occupancy(block, layer):
    occupancy = Occupancy(20000)
    name = layer.getName()
    for net in block.getNets():
        owner = net.getName()
        if net.isSpecial():
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if sbox.isVia():
                        via = sbox.getTechVia() or sbox.getBlockVia()
                        x, y = sbox.getViaXY()
                        for shape in via_boxes_on(via, name, x, y):
                            occupancy.add(*shape, owner)
                    elif sbox.getTechLayer().getName() == name:
                        occupancy.add(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax(), owner)
            continue
        for segment in trunk_report.segments(net):
            wire_layer, width, x0, y0, x1, y1, _ = segment
            if wire_layer.getName() != name:
                continue
            half = width // 2
            occupancy.add(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, owner)
        for x, y, via in via_points(net):
            for shape in via_boxes_on(via, name, x, y):
                occupancy.add(*shape, owner)
    for inst in block.getInsts():
        master = inst.getMaster()
        transform = inst.getTransform()
        boxes = [box for box in master.getObstructions()]
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes += list(mpin.getGeometry())
        for box in boxes:
            if box.getTechLayer() is None or box.getTechLayer().getName() != name:
                continue
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            occupancy.add(xs[0], ys[0], xs[1], ys[1], "block " + inst.getName())
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() == name:
            occupancy.add(box.xMin(), box.yMin(), box.xMax(), box.yMax(), "obstruction")
    return occupancy


def track_over_pin(pin, net_name, tracks, width, spacing, reach, occupancy):
    """(free, blockers): is there a Metal4 track within reach of the pin where a via of the
    rule width lands with the rule spacing to every other shape, and what blocks the rest."""
    low = bisect.bisect_left(tracks, pin.xMin() - reach)
    high = bisect.bisect_right(tracks, pin.xMax() + reach)
    window_low, window_high = pin.yMin() - reach, pin.yMax() + reach
    clearance = width // 2 + spacing
    blockers = collections.Counter()
    for x in tracks[low:high]:
        taken = []
        for shape in occupancy.near(x - clearance, window_low - clearance, x + clearance, window_high + clearance):
            if shape[4] == net_name:
                continue
            taken.append((shape[1] - clearance, shape[3] + clearance))
            blockers[shape[4] if shape[4] in ("VDD", "VSS") or shape[4].startswith("block") else "signal"] += 1
        start = window_low
        for begin, end in sorted(taken) + [(window_high + width, window_high + width)]:
            if begin - start >= width:
                return True, blockers
            start = max(start, end)
    return False, blockers


# CLASSIFY
def classify(block, guide_block, ports, unit):
    tech = block.getDataBase().getTech()
    trunk_level = tech.findLayer(TRUNK_LAYER).getRoutingLevel()
    reach = round(trunk_report.PIN_ACCESS_UM * unit)
    block_reach = round(BLOCK_PIN_UM * unit)
    grid = guide_block.getGCellGrid()
    if grid is None:
        fail("the global-route database has no gcell grid")
    grid_x, grid_y = list(grid.getGridX()), list(grid.getGridY())

    clock = trunk_report.trace_clock(block, ports)
    trunks = {name: net for name, (net, sinks, _) in clock.items()
              if not (sinks["register"] or sinks["memory"] or sinks["other"])}
    if not trunks:
        fail("no trunk nets found")

    rows = []
    for name in sorted(trunks):
        net = trunks[name]
        rule = net.getNonDefaultRule()
        boxes = trunk_report.pin_boxes(net)
        misses = [segment for segment in trunk_report.segments(net)
                  if trunk_report.judge(segment, rule, boxes, trunk_level, reach).startswith("MISS below")]
        if not misses:
            continue

        block_pins = [(term.getName(), term.getBBox()) for term in net.getBTerms()]
        block_pins += [(term.getInst().getName() + "/" + term.getMTerm().getName(), term.getBBox())
                       for term in net.getITerms() if term.getInst().getMaster().isBlock()]
        cell_pins = [(term.getInst().getName() + "/" + term.getMTerm().getName(), term.getBBox())
                     for term in net.getITerms() if not term.getInst().getMaster().isBlock()]
        vias = via_points(net)
        vias_at = collections.defaultdict(list)
        for x, y, via in vias:
            vias_at[(x, y)].append(via)
        run_of = low_runs(net, trunk_level, vias)
        pin_gcells = set()
        for _, box in boxes:
            pin_gcells |= gcells_of_box(grid_x, grid_y, box)
        guide_net = guide_block.findNet(name)
        guides = collections.defaultdict(list)
        if guide_net is not None:
            for guide in guide_net.getGuides():
                guides[guide.getLayer().getName()].append(guide.getBox())
        spread = max(box.xMax() for _, box in boxes) - min(box.xMin() for _, box in boxes)
        spread = max(spread, max(box.yMax() for _, box in boxes) - min(box.yMin() for _, box in boxes))

        for segment in misses:
            layer, _, x0, y0, x1, y1, _ = segment
            ends = ((x0, y0), (x1, y1))
            row = {"net": name, "layer": layer.getName(), "segment": segment,
                   "length": um(abs(x1 - x0) + abs(y1 - y0), unit), "pins": len(boxes),
                   "spread": um(spread, unit), "guided": guide_net is not None and bool(guides), "detail": ""}
            run = run_of.get(segment, [segment])
            points = {(item[2], item[3], item[0].getRoutingLevel()) for item in run}
            points |= {(item[4], item[5], item[0].getRoutingLevel()) for item in run}
            touched = {(pin, (box.xMin(), box.yMin(), box.xMax(), box.yMax())): box for pin, box in boxes
                       if any(box_distance(x, y, box) <= reach for x, y, _ in points)}
            exits = [point for point in points if climbs_to(point[:2], point[2], vias_at, trunk_level)]
            row["run"] = f"run of {len(run)} touching {len(touched)} pins"
            near_block = [pin for pin, box in block_pins if segment_within(segment, box, block_reach)]
            if near_block:
                row["cause"], row["detail"] = "block clk pin", near_block[0]
                rows.append(row)
                continue

            drop = None
            for pin_end, far_end in (ends, ends[::-1]):
                near = [(box_distance(*pin_end, box), pin, box) for pin, box in cell_pins
                        if box_distance(*pin_end, box) <= reach]
                if near and climbs_to(far_end, layer.getRoutingLevel(), vias_at, trunk_level):
                    drop = min(near, key=lambda item: item[0])
                    row["shape"] = "straight"
                    break

            # A drop can bend once or twice below Metal4, so the whole run from a single pin to
            # its via stack counts as the drop when it touches no other pin of the net.
            if drop is None and len(touched) == 1 and exits:
                (pin, _), box = next(iter(touched.items()))
                if pin in dict(cell_pins):
                    drop = (0, pin, box)
                    row["shape"] = "bent"
            if drop is not None:
                row["cause"], row["pin"], row["pin_box"] = "pin-access drop", drop[1], drop[2]
                reach_length = row["length"] if row["shape"] == "straight" else \
                    um(sum(abs(item[4] - item[2]) + abs(item[5] - item[3]) for item in run), unit)
                row["shape"] += " long" if reach_length > um(grid_x[1] - grid_x[0], unit) else ""
                rows.append(row)
                continue

            on_guide = covered(segment, guides.get(layer.getName(), []))
            in_pin_gcells = all(gcell_of(grid_x, grid_y, *end) in pin_gcells for end in ends)
            if in_pin_gcells and on_guide:
                row["cause"] = "run inside pin gcells"
            elif not on_guide:
                row["cause"] = "off guide"
                row["detail"] = "net has no guides" if not row["guided"] else \
                    "in pin gcells" if in_pin_gcells else "outside pin gcells"
            else:
                row["cause"] = "other"
                row["detail"] = "on guide, an end outside the pin gcells"
            rows.append(row)
    return trunks, rows


def wire_signature(net):
    return sorted((segment[0].getName(), *segment[1:]) for segment in trunk_report.segments(net))


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Clock trunk misses below Metal4 sorted by cause")
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--guides", required=True, help="global-route database with the route guides")
    parser.add_argument("--base", help="routed database before the ECO, to count rerouted trunk nets")
    parser.add_argument("--clock", action="append", help="clock port (default clk)")
    parser.add_argument("--listing", help="file for every classified segment")
    args = parser.parse_args()
    ports = args.clock or ["clk"]

    for path in [args.odb, args.guides] + ([args.base] if args.base else []):
        if not os.path.isfile(path):
            fail(f"no database {path}")
    db = load(args.odb)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    guide_block = load(args.guides).getChip().getBlock()
    if not any(len(net.getGuides()) for net in guide_block.getNets()):
        fail(f"{args.guides} holds no route guides")

    trunks, rows = classify(block, guide_block, ports, unit)

    # TRACKS OVER DROP PINS
    tech = db.getTech()
    metal4 = tech.findLayer(TRUNK_LAYER)
    grid = block.findTrackGrid(metal4)
    if grid is None:
        fail(f"no {TRUNK_LAYER} track grid")
    tracks = sorted(set(grid.getGridX()))
    drops = [row for row in rows if row["cause"] == "pin-access drop"]
    if drops:
        occupancy = metal4_occupancy(block, metal4)
        for row in drops:
            rule = trunks[row["net"]].getNonDefaultRule()
            layer_rule = rule.getLayerRule(metal4) if rule is not None else None
            width = layer_rule.getWidth() if layer_rule is not None else 2 * metal4.getWidth()
            spacing = layer_rule.getSpacing() if layer_rule is not None else 2 * metal4.getSpacing()
            free, blockers = track_over_pin(row["pin_box"], row["net"], tracks, width, spacing,
                                            round(trunk_report.PIN_ACCESS_UM * unit), occupancy)
            row["detail"] = (f"{row['shape']} {row['pin']} free track existed" if free else
                             f"{row['shape']} {row['pin']} no free trunk track over the pin, blocked by "
                             + " ".join(f"{kind} {count}" for kind, count in blockers.most_common()))
            row["free"] = free

    # ECO CHANGES
    changed = None
    if args.base:
        base_block = load(args.base).getChip().getBlock()
        changed = set()
        for name, net in trunks.items():
            base_net = base_block.findNet(name)
            if base_net is None or wire_signature(base_net) != wire_signature(net):
                changed.add(name)

    # TABLE
    lines = [f"database {args.odb}", f"guides {args.guides}", f"clock ports {' '.join(ports)}",
             f"trunk nets {len(trunks)}, missed segments {len(rows)} on {len({row['net'] for row in rows})} nets"]
    if changed is not None:
        lines.append(f"trunk nets rerouted since {args.base}: {len(changed)}, "
                     f"holding {sum(row['net'] in changed for row in rows)} missed segments")
    lines += ["", f"{'cause':<22} {'segments':>8} {'nets':>5} {'length um':>10} {'median um':>9} {'spread nets':>11}"]
    for cause in CAUSES:
        chosen = [row for row in rows if row["cause"] == cause]
        nets = {row["net"] for row in chosen}
        lengths = [row["length"] for row in chosen]
        spread = ""
        if cause in ("pin-access drop", "run inside pin gcells"):
            spread = str(len({row["net"] for row in chosen
                              if row["pins"] >= 3 and row["spread"] > SPREAD_NET_UM}))
        lines.append(f"{cause:<22} {len(chosen):>8} {len(nets):>5} {sum(lengths):>10.1f} "
                     f"{statistics.median(lengths) if lengths else 0:>9.2f} {spread:>11}")
    lines.append(f"{'total':<22} {len(rows):>8} {len({row['net'] for row in rows}):>5} "
                 f"{sum(row['length'] for row in rows):>10.1f}")
    lines.append("")
    if drops:
        free = sum(row["free"] for row in drops)
        lines.append(f"pin-access drops with a free trunk track over the pin {free}, without {len(drops) - free}")
    details = collections.Counter()
    for row in rows:
        if row["cause"] == "pin-access drop":
            details[(row["cause"], row["shape"] + (", free track" if row["free"] else ", no free track"))] += 1
        elif row["cause"] in ("off guide", "other"):
            details[(row["cause"], row["detail"])] += 1
        if row["cause"] != "pin-access drop":
            details[(row["cause"], "run touching " + row["run"].split(" touching ")[1])] += 1
    lines += [f"{cause}: {detail} {count}" for (cause, detail), count in sorted(details.items())]
    lines += ["", "rules, first match:"] + [f"  {index}. {cause}: {text}" for index, (cause, text) in enumerate(RULES, 1)]
    print("\n".join(lines))

    if args.listing:
        with open(args.listing, "w") as handle:
            handle.write("\n".join(lines) + "\n\n")
            for row in rows:
                _, width, x0, y0, x1, y1, _ = row["segment"]
                handle.write(f"{row['net']} {row['layer']} length {row['length']:.2f} "
                             f"({x0 / unit:.2f} {y0 / unit:.2f}) ({x1 / unit:.2f} {y1 / unit:.2f}) "
                             f"pins {row['pins']} spread {row['spread']:.1f} "
                             f"{'eco ' if changed and row['net'] in changed else ''}"
                             f"| {row['cause']} | {row['detail']} | {row['run']}\n")


if __name__ == "__main__":
    main()
