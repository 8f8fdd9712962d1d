import argparse
import collections
import math
import os
import sys

import klayout.db as kdb

# TopMetal2 drawing and fill, both of which ship as metal
LAYERS = [(134, 0), (134, 22)]
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


def load(path, cell_name):
    if not os.path.isfile(path):
        raise SystemExit(f"ERROR: no layout {path}")
    layout = kdb.Layout()
    layout.read(path)
    if cell_name:
        cell = layout.cell(cell_name)
        if cell is None:
            raise SystemExit(f"ERROR: no cell {cell_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"ERROR: {path} has {len(tops)} top cells, name one with --cell")
        cell = tops[0]
    metal = kdb.Region()
    for layer, datatype in LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal += kdb.Region(cell.begin_shapes_rec(index))
    return layout, cell, metal.merged()


def edge_line(edge):
    """The line an edge lies on, and the positions of its ends along that line."""
    dx, dy = edge.p2.x - edge.p1.x, edge.p2.y - edge.p1.y
    length = math.hypot(dx, dy)
    ux, uy = dx / length, dy / length
    offset = ux * edge.p1.y - uy * edge.p1.x
    key = (round(ux, 6), round(uy, 6), round(offset))
    ends = sorted((ux * point.x + uy * point.y) for point in (edge.p1, edge.p2))
    return key, ends


def runs(pairs):
    """(length, spacing, box) of every stretch of a wide line's edge that has metal close by."""
    by_line = collections.defaultdict(list)
    for pair in pairs:
        if pair.first.length() == 0:
            continue
        key, (start, end) = edge_line(pair.first)
        by_line[key].append((start, end, pair))
    found = []
    for items in by_line.values():
        items.sort(key=lambda item: item[0])
        start, end, group = items[0][0], items[0][1], [items[0][2]]
        for item_start, item_end, pair in items[1:]:
            if item_start <= end:
                end = max(end, item_end)
                group.append(pair)
            else:
                found.append((end - start, group))
                start, end, group = item_start, item_end, [pair]
        found.append((end - start, group))
    result = []
    for length, group in found:
        box = kdb.Box()
        for pair in group:
            box += pair.bbox()
        result.append((length, min(pair.distance() for pair in group), box))
    return result


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", help="top cell (default: the only top cell)")
    parser.add_argument("--report", help="file for a copy of the output")
    args = parser.parse_args()

    layout, cell, metal = load(args.gds, args.cell)
    dbu = layout.dbu
    lines = [f"layout {args.gds} cell {cell.name}"]
    if metal.is_empty():
        print("\n".join(lines + ["ERROR: no TopMetal2 shapes, nothing to measure", "TM2 SPACING FAIL"]))
        sys.exit(1)

    # WIDE LINES
    # Shrinking by half the width and growing back keeps the parts wider than 5 um, so a line of
    # exactly 5 um disappears.
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    widest = max(min(polygon.bbox().width(), polygon.bbox().height()) for polygon in metal.each()) * dbu
    lines.append(f"TopMetal2 polygons {metal.count()}, wider than {WIDE_UM:g} um {wide.count()}, "
                 f"widest bounding box side {widest:.2f} um")

    # FACING EDGES
    # The projection metric keeps only the overlapping part of two facing edges, which is the
    # parallel run. Shielding stays off because the wide lines are also part of the metal, and a
    # line would otherwise shield its neighbour from itself.
    pairs = wide.separation_check(metal, round(SPACE_UM / dbu), False, kdb.Region.Projection, None, None, None, False)
    gaps = {}
    for length, spacing, box in runs(pairs.each()):
        if length * dbu > RUN_UM:
            gaps.setdefault((box.left, box.bottom, box.right, box.top), (length, spacing, box))
    violations = sorted(gaps.values(), key=lambda run: (run[2].left, run[2].bottom))
    for length, spacing, box in violations:
        lines.append(f"VIOLATION at ({box.left * dbu:.2f} {box.bottom * dbu:.2f}) ({box.right * dbu:.2f} "
                     f"{box.top * dbu:.2f}) run {length * dbu:.2f} um spacing {spacing * dbu:.2f} um")
    lines.append(f"violations {len(violations)} (lines wider than {WIDE_UM:g} um, run over {RUN_UM:g} um, "
                 f"spacing below {SPACE_UM:g} um)")
    lines.append(f"TM2 SPACING {'FAIL' if violations else 'PASS'}")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    main()
