#!/usr/bin/env python3

import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys

CORNERS = ("slow_1p08V_125C", "aged_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SHORT = {"slow_1p08V_125C": "slow", "aged_1p08V_125C": "aged", "typ_1p20V_25C": "typ",
         "fast_1p32V_m40C": "fast"}
BUSES = ("0", "1", "2", "3")
PARTITIONS = ("u_rx0", "u_rx1", "u_rx2", "u_rx3")
UNITS = ("u_combiner", "u_edlc", "u_verifier", "u_timestamp")
TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "integration_figures.tcl")


class FigureError(Exception):
    pass


def fail(message):
    raise FigureError(message)


def need(path, what):
    if not os.path.isfile(path):
        fail(f"{what} not found: {path}")
    return path


def read(path, what):
    with open(need(path, what), errors="replace") as source:
        return source.read()


def find(pattern, text, path, what, flags=0):
    found = re.search(pattern, text, flags)
    if found is None:
        fail(f"{path}: cannot parse {what}")
    return found


def number(value, path, what):
    try:
        return float(value)
    except (TypeError, ValueError):
        fail(f"{path}: {what} is not a number ({value!r})")


def mm(value_um):
    return f"{value_um / 1000:.2f}" if value_um >= 10 else f"{value_um / 1000:.4f}"


# OUTPUT
class Report:
    def __init__(self):
        self.lines = []

    def title(self, text):
        self.lines += ["", text, "=" * len(text)]

    def note(self, text):
        self.lines.append(text)

    def table(self, source, header, rows):
        if not rows:
            fail(f"no rows for the table from {source}")
        cells = [list(map(str, header))] + [[str(cell) for cell in row] for row in rows]
        widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
        self.lines.append(f"source: {source}")
        for index, row in enumerate(cells):
            self.lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
            if index == 0:
                self.lines.append("  ".join("-" * width for width in widths))
        self.lines.append("")

    def text(self):
        return "\n".join(self.lines).lstrip("\n") + "\n"


# SIGN-OFF REPORTS
class Build:
    def __init__(self, build, repo):
        self.build = os.path.abspath(build)
        self.repo = os.path.abspath(repo)
        self.reports = {}

    def path(self, *parts):
        return os.path.join(self.build, *parts)

    def report(self, level):
        if level not in self.reports:
            path = self.path("signoff", level, "report.json")
            try:
                self.reports[level] = json.loads(read(path, f"sign-off report of {level}"))
            except json.JSONDecodeError as error:
                fail(f"{path}: not JSON ({error})")
        return self.reports[level]

    def figure(self, level, key):
        figures = self.report(level).get("figures", {})
        if key not in figures or figures[key] is None:
            fail(f"{self.path('signoff', level, 'report.json')}: no figure {key}")
        return number(figures[key], self.path("signoff", level, "report.json"), key)

    def source(self, *parts):
        return os.path.relpath(self.path(*parts), self.build)


def sta_facts(build, level, corner):
    path = build.path("signoff", level, "timing", "func", corner, "sta.tsv")
    slacks = []
    worst = {}
    for line in read(path, "sign-off timing facts").splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{path}: cannot parse slack line {line!r}")
            side, role, port, value, end, start = fields[1:]
            slacks.append((side, role, port == "1", number(value, path, "slack"), end, start))
        elif fields[0] == "worst":
            worst[fields[1]] = number(fields[2], path, "worst slack")
    if set(worst) != {"max", "min"} or not slacks:
        fail(f"{path}: no worst slacks or no endpoint slacks")
    return slacks, worst


# OPENROAD SESSIONS
def session(args, build, name, level, corner=None, **flags):
    env = dict(os.environ)
    env["FIG_ODB"] = need(build.path("signoff", level, "layout", "final.odb"), "sign-off database")
    if corner is not None:
        sta = need(build.path("signoff", level, "timing", "func", corner, "sta.tcl"), "sign-off timing script")
        env["FIG_STA"] = sta
        env["FIG_SPEF"] = need(build.path("signoff", level, "parasitics", f"{corner}.spef"),
                               "sign-off parasitics")
        named = find(r'set ::so::spef "([^"]+)"', read(sta, "sign-off timing script"), sta, "its SPEF").group(1)
        if os.path.realpath(named) != os.path.realpath(env["FIG_SPEF"]):
            fail(f"{sta} names {named}, not {env['FIG_SPEF']}")
    for flag in flags:
        env[f"FIG_{flag.upper()}"] = "1"
    log = os.path.join(args.work, f"{name}.log")
    command = [args.openroad, "-no_splash", "-threads", str(args.threads), "-exit", TCL]
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except FileNotFoundError:
            fail(f"cannot run {args.openroad}")
        except subprocess.TimeoutExpired:
            fail(f"session {name} timed out after {args.timeout} s, see {log}")
    text = read(log, "session log")
    errors = [line for line in text.splitlines() if line.startswith("ERROR") or line.startswith("Error")]
    if status != 0 or errors or "FIG\tdone" not in text:
        fail(f"session {name} failed (status {status}): {' '.join(errors[:3]) or 'no FIG done line'}, see {log}")
    lines = [line.split("\t")[1:] for line in text.splitlines() if line.startswith("FIG\t")]
    return lines, text, log


def rows_of(lines, kind):
    return [line[1:] for line in lines if line[0] == kind]


# PINS, SUPPLY STRAPS AND OBSTRUCTIONS OF THE ABSTRACT
def read_lef(path):
    text = read(path, "hand-off abstract")
    size = find(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, path, "SIZE", re.M)
    pins = {}
    for block in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        shapes = []
        layer = None
        for line in block.group(2).splitlines():
            if re.match(r"\s*LAYER\s", line):
                layer = line.split()[1]
            elif re.match(r"\s*RECT\s", line):
                values = re.findall(r"-?[\d.]+", line)
                if layer is None or len(values) != 4:
                    fail(f"{path}: cannot parse pin {block.group(1)} shape {line.strip()!r}")
                shapes.append((layer, *map(float, values)))
        if not shapes:
            fail(f"{path}: pin {block.group(1)} has no shape")
        pins[block.group(1)] = shapes
    obstruction = find(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, path, "OBS", re.M | re.S).group(1)
    obstructions = []
    layer = None
    for line in obstruction.splitlines():
        if re.match(r"\s*LAYER\s", line):
            layer = line.split()[1]
        elif re.match(r"\s*RECT\s", line):
            obstructions.append((layer, *map(float, re.findall(r"-?[\d.]+", line))))
    if not pins or not obstructions:
        fail(f"{path}: no pins or no obstructions")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if y0 == 0:
        return "south"
    if x0 == 0:
        return "west"
    if abs(x1 - width) < 1e-6:
        return "east"
    if abs(y1 - height) < 1e-6:
        return "north"
    return "inside"


def centre(shape):
    _, x0, y0, x1, y1 = shape
    return (x0 + x1) / 2, (y0 + y1) / 2


def bit_key(name):
    found = re.match(r"(.*?)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def spacings(values):
    values = sorted(values)
    return [round(b - a, 2) for a, b in zip(values, values[1:])]


def order_file(build, name):
    path = os.path.join(build.repo, "flow", "pins", name)
    names = [line.strip() for line in read(path, "pin order").splitlines() if line.strip()]
    return path, names


def pins_section(report, build):
    path = build.path("handoff", "lrp_top", "lrp_top.lef")
    source = build.source("handoff", "lrp_top", "lrp_top.lef")
    (width, height), pins, obstructions = read_lef(path)
    signals = {name: shapes for name, shapes in pins.items() if name not in ("VDD", "VSS")}
    for name, shapes in signals.items():
        if len(shapes) != 1:
            fail(f"{path}: signal pin {name} has {len(shapes)} shapes")
    by_edge = collections.defaultdict(list)
    for name, shapes in signals.items():
        by_edge[edge_of(shapes[0], width, height)].append(name)
    rows = []
    for edge in ("south", "west", "north", "east", "inside"):
        names = by_edge.get(edge, [])
        kinds = sorted({f"{s[0]} {s[3] - s[1]:.2f} x {s[4] - s[2]:.2f}" for n in names for s in signals[n]})
        rows.append([edge, len(names), ", ".join(kinds) or "-"])
    for net in ("VDD", "VSS"):
        shapes = pins.get(net)
        if not shapes:
            fail(f"{path}: no {net} pin")
        kinds = sorted({f"{s[0]} {min(s[3] - s[1], s[4] - s[2]):.2f} wide" for s in shapes})
        rows.append([net, len(shapes), ", ".join(kinds)])
    report.title("Pins")
    report.note(f"die {width:.2f} x {height:.2f} um (abstract SIZE)")
    report.table(source, ["edge", "pins", "layer and shape"], rows)

    # Port groups
    def xs(names):
        return [centre(signals[name][0])[0] for name in names]

    groups = []
    south = set(by_edge.get("south", []))
    west = set(by_edge.get("west", []))
    sample = {}
    for bus in BUSES:
        names = sorted((n for n in signals if n.startswith(f"afe{bus}_")), key=bit_key)
        if not names or not set(names) <= south:
            fail(f"{path}: afe{bus} pins missing or not all on the south edge")
        sample[bus] = names
        values = xs(names)
        groups.append([f"afe{bus}_*", len(names), "south", f"x {min(values):.2f} to {max(values):.2f}",
                       "spacing " + "/".join(f"{v:.2f}" for v in sorted(set(spacings(values))))])
    for index, part in enumerate(PARTITIONS):
        first = 4 * index + 4
        names = [f"scan_{d}[{k}]" for k in range(first, first + 4) for d in ("in", "out")]
        missing = [name for name in names if name not in south]
        if missing:
            fail(f"{path}: scan pins of {part} missing from the south edge: {missing[:3]}")
        values = xs(names)
        groups.append([f"scan_in/out[{first + 3}:{first}]", len(names), "south",
                       f"x {min(values):.2f} to {max(values):.2f}", f"below {part}"])
    names = [n for n in signals if n.startswith("ks_")]
    values = xs(names)
    groups.append(["ks_*", len(names), "south", f"x {min(values):.2f} to {max(values):.2f}", ""])
    if "clk" not in south:
        fail(f"{path}: clk is not on the south edge")
    groups.append(["clk", 1, "south", f"x {xs(['clk'])[0]:.2f}", ""])
    others = [n for n in south if not n.startswith(("afe", "ks_")) and n != "clk"
              and not re.match(r"scan_(in|out)\[([4-9]|1\d)\]$", n)]
    values = xs(others)
    kinds = sorted({re.sub(r"\[\d+\]$", "", n) for n in others})
    groups.append([", ".join(kinds), len(others), "south", f"x {min(values):.2f} to {max(values):.2f}", ""])
    ring = [n for n in signals if n.startswith("ring_")]
    if not ring or not set(ring) <= west:
        fail(f"{path}: ring pins missing or not all on the west edge")
    ys = [centre(signals[n][0])[1] for n in ring]
    groups.append(["ring_*", len(ring), "west", f"y {min(ys):.2f} to {max(ys):.2f}", ""])
    unplaced = set(signals) - south - west
    if unplaced:
        groups.append([", ".join(sorted(unplaced)[:4]), len(unplaced), "other edges", "", ""])
    report.note("Positions are pin centres in um from the lower left corner of the die.")
    report.table(source, ["ports", "pins", "edge", "place", "note"], groups)

    # Order and spacing
    order_rows = []
    afe_path, afe_order = order_file(build, "afe_order.txt")
    for bus in BUSES:
        placed = sorted(sample[bus], key=lambda n: centre(signals[n][0])[0])
        expected = [re.sub(r"^afe_", f"afe{bus}_", name) for name in afe_order]
        order_rows.append([f"afe{bus}_* west to east", "as listed" if placed == expected else "NOT as listed",
                           os.path.relpath(afe_path, build.repo)])
    ks_path, ks_order = order_file(build, "ks_order.txt")
    placed = sorted((n for n in signals if n.startswith("ks_")), key=lambda n: centre(signals[n][0])[0])
    order_rows.append(["ks_* west to east", "as listed" if placed == ks_order else "NOT as listed",
                       os.path.relpath(ks_path, build.repo)])
    placed = sorted(ring, key=lambda n: centre(signals[n][0])[1])
    order_rows.append(["ring_* south to north", "name order" if placed == sorted(ring) else "NOT name order", ""])
    rest = sorted(xs([n for n in south if not n.startswith("afe")]))
    order_rows.append(["south pins other than afe*, closest pitch", f"{min(spacings(rest)):.2f} um", ""])
    order_rows.append(["west pins, closest pitch",
                       f"{min(spacings([centre(signals[n][0])[1] for n in west])):.2f} um", ""])
    report.table(source, ["pins", "finding", "against"], order_rows)
    return (width, height), pins, obstructions


def straps_section(report, build, lef, grids):
    _, pins, _ = lef
    source = build.source("handoff", "lrp_top", "lrp_top.lef")
    rows = []
    straps = {}
    for net in ("VDD", "VSS"):
        shapes = pins[net]
        layers = {s[0] for s in shapes}
        if len(layers) != 1:
            fail(f"{source}: {net} pins on several layers {sorted(layers)}")
        centres = sorted(centre(s)[1] for s in shapes)
        pitch = sorted(set(spacings(centres)))
        spans = sorted({(s[1], s[3]) for s in shapes})
        widths = sorted({round(s[4] - s[2], 3) for s in shapes})
        straps[net] = (len(shapes), spans, widths, layers.pop())
        rows.append([net, len(shapes), "/".join(f"{w:.2f}" for w in widths),
                     "/".join(f"{p:.2f}" for p in pitch), f"{centres[0]:.2f}", f"{centres[-1]:.2f}",
                     "; ".join(f"{a:.2f} to {b:.2f}" for a, b in spans)])
    report.title("Power")
    report.table(source, ["net", "straps", "width um", "pitch um", "first y", "last y", "x span"], rows)
    vdd = [centre(s)[1] for s in pins["VDD"]]
    vss = [centre(s)[1] for s in pins["VSS"]]
    gaps = sorted({round(min(abs(v - s) for s in vss) - (straps["VDD"][2][0] + straps["VSS"][2][0]) / 2, 2)
                   for v in vdd})
    report.note(f"edge-to-edge gap from each VDD strap to the nearest VSS strap: {', '.join(f'{g:.2f}' for g in gaps)} um")
    report.note("")
    for level, grid in grids.items():
        rows = []
        for line in grid:
            net, layer, direction, strap_width, shapes, tracks, first, last, pitches, spans, span = line
            rows.append([net, layer, direction, strap_width, tracks, first, last, pitches.replace(",", " "),
                         spans, span])
        report.table(f"signoff/{level}/layout/final.odb (special wires of 50 um or more)",
                     ["net", "layer", "dir", "width um", "straps", "first um", "last um",
                      "pitch um x count", "spans", "first span"], rows)
    return straps


def strap_drop(report, build, straps, sheet):
    power = build.figure("lrp_top", "power_mw")
    ir_sum = read(build.path("lrp_top", "reports", "ir_sum.txt"), "IR-drop sum report")
    supply = number(find(r"supply ([\d.]+) V", ir_sum, "lrp_top/reports/ir_sum.txt", "supply").group(1),
                    "ir_sum.txt", "supply")
    count, spans, widths, layer = straps["VDD"]
    if len(spans) != 1 or len(widths) != 1:
        fail("VDD straps of the abstract differ in span or width, so one strap figure does not hold")
    length = spans[0][1] - spans[0][0]
    if layer not in sheet:
        fail(f"no sheet resistance for {layer} in the top's session")
    ohms = length / widths[0] * sheet[layer]
    current = power / 1000 / supply
    per_strap = current / count
    middle = per_strap * ohms / 8
    far = per_strap * ohms / 2
    report.note(f"Drop along the {layer} straps, current spread evenly along each of the {count} straps of a rail:")
    report.table("signoff/lrp_top/report.json power_mw, lrp_top.lef straps, tech LEF sheet resistance",
                 ["figure", "value"],
                 [["workload power", f"{power:.1f} mW"],
                  ["rail current", f"{current * 1000:.0f} mA at {supply:.2f} V"],
                  ["strap", f"{length:.2f} x {widths[0]:.2f} um at {sheet[layer]} ohm/sq, {ohms:.1f} ohm end to end"],
                  ["fed at both ends, middle", f"{middle * 1000:.1f} mV ({100 * middle / supply:.2f}%)"],
                  ["fed at one end, far end", f"{far * 1000:.1f} mV ({100 * far / supply:.2f}%)"]])


def ir_section(report, build):
    rows = []
    for level in ("lrp_rx", "lrp_top"):
        rows.append([level, f"{build.figure(level, 'ir_drop_pct'):.3f}%", f"{build.figure(level, 'ir_drop_mv'):.2f} mV"])
    report.table("signoff/LEVEL/report.json ir_drop_pct, ir_drop_mv", ["level", "worst rail", "drop"], rows)
    path = build.path("lrp_top", "reports", "ir_sum.txt")
    text = read(path, "IR-drop sum report")
    rows = []
    for net in ("VDD", "VSS"):
        found = find(rf"^{net}\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, path, f"{net} row", re.M)
        rows.append([net] + list(found.groups()))
    verdict = find(r"^IR SUM (PASS|FAIL)", text, path, "verdict", re.M).group(1)
    report.table(f"lrp_top/reports/ir_sum.txt (make ir-sum), IR SUM {verdict}",
                 ["rail", "partition %", "top %", "sum %", "limit %"], rows)
    path = build.path("lrp_top", "reports", "tm2_spacing.txt")
    text = read(path, "TopMetal2 spacing report")
    widest = find(r"widest bounding box side ([\d.]+) um", text, path, "widest side").group(1)
    wide = find(r"wider than 5 um (\d+)", text, path, "wide count").group(1)
    verdict = find(r"^TM2 SPACING (PASS|FAIL)", text, path, "verdict", re.M).group(1)
    report.table("lrp_top/reports/tm2_spacing.txt (make tm2-spacing)", ["figure", "value"],
                 [["widest TopMetal2 side", f"{widest} um"], ["TopMetal2 wider than 5 um", wide],
                  ["verdict", f"TM2 SPACING {verdict}"]])


def keepout_section(report, build, lef):
    (width, height), pins, obstructions = lef
    source = build.source("handoff", "lrp_top", "lrp_top.lef")
    by_layer = collections.defaultdict(list)
    for layer, *rect in obstructions:
        by_layer[layer].append(rect)
    rows = []
    for layer, rects in by_layer.items():
        x0, y0 = min(r[0] for r in rects), min(r[1] for r in rects)
        x1, y1 = max(r[2] for r in rects), max(r[3] for r in rects)
        rows.append([layer, len(rects), f"({x0:.2f}, {y0:.2f})", f"({x1:.2f}, {y1:.2f})", f"{width - x1:.2f}",
                     f"{height - y1:.2f}"])
    report.title("Keep-outs")
    report.table(source, ["layer", "rectangles", "lower left um", "upper right um", "free east um", "free north um"],
                 rows)

    # Supply straps against the obstruction of their layer
    rows = []
    for net in ("VDD", "VSS"):
        gaps = []
        free = 0
        for layer, x0, y0, x1, y1 in pins[net]:
            horizontal = x1 - x0 >= y1 - y0
            line = (0, y0, width, y1) if horizontal else (x0, 0, x1, height)
            crossing = [r for r in by_layer.get(layer, [])
                        if r[0] < line[2] and line[0] < r[2] and r[1] < line[3] and line[1] < r[3]]
            if not crossing:
                free += 1
            for r in by_layer.get(layer, []):
                if horizontal and r[0] < x1 and x0 < r[2]:
                    gaps.append(max(r[1] - y1, y0 - r[3]))
                elif not horizontal and r[1] < y1 and y0 < r[3]:
                    gaps.append(max(r[0] - x1, x0 - r[2]))
        if not gaps:
            gap = "no obstruction beside"
        else:
            gap = "overlapped" if min(gaps) < 0 else f"{min(gaps):.2f}"
        rows.append([net, len(pins[net]), f"{free} of {len(pins[net])}", gap])
    report.table(f"{source}, obstructions on the straps' layer",
                 ["net", "straps", "line to both die edges free",
                  "narrowest gap to an obstruction um"], rows)


# CLOCKS
def parse_latency(text, log):
    found = find(r"rise -> rise\n\s*min\s+max\n(.*?)\n-+\n\s*([-\d.]+)\s+([-\d.]+) latency", text, log,
                 "report_clock_latency rise -> rise", re.S)
    body = found.group(1)
    low = find(r"^\s*([-\d.]+)\s+network latency (\S+)$", body, log, "min network latency", re.M)
    high = find(r"^\s+([-\d.]+) network latency (\S+)$", body.replace(low.group(0), ""), log,
                "max network latency", re.M)
    internal = find(r"^\s*([-\d.]+)\s+([-\d.]+) internal clock latency", body, log, "internal latency", re.M)
    return {"network": (low.group(1), low.group(2), high.group(1), high.group(2)),
            "internal": internal.groups(), "latency": (found.group(2), found.group(3))}


def lib_clock_paths(path):
    text = read(path, "hand-off Liberty view")
    found = {}
    for pin in ("clk", "ring_clk"):
        block = find(rf'pin\("{pin}"\)\s*\{{(.*?)\n    \}}', text, path, f"pin {pin}", re.S).group(1)
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if f"timing_type : {kind};" not in block:
                continue
            arc = find(rf"timing_type : {kind};\s*cell_rise\(scalar\)\s*\{{\s*values\(\"([-\d.]+)\"\);\s*\}}\s*"
                       rf"cell_fall\(scalar\)\s*\{{\s*values\(\"([-\d.]+)\"\);", block, path, f"{pin} {kind}")
            found[(pin, kind)] = arc.groups()
    return found


def pin_capacitances(path):
    text = read(path, "hand-off Liberty view")
    caps = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{[^{}]*?capacitance : ([\d.]+);', text):
        caps[pin.group(1)] = float(pin.group(2))
    if not caps:
        fail(f"{path}: no pin capacitances")
    return caps


def hier_skew(build):
    path = build.path("hier_checks", "signoff", "hier_skew.txt")
    text = read(path, "hierarchy skew report")
    rows = {}
    for found in re.finditer(r"^(func|shift)\s+(\S+)\s+(clk|ring_clk)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$",
                             text, re.M):
        rows[found.group(1, 2, 3)] = found.group(4, 5, 6, 7)
    for corner in CORNERS:
        if ("func", corner, "clk") not in rows:
            fail(f"{path}: no func {corner} clk row")
    verdict = find(r"^HIERARCHY SKEW (PASS|FAIL)", text, path, "verdict", re.M).group(1)
    over = re.findall(r"^\s+func (\S+): clk skew ([\d.]+) ns over ([\d.]+) ns", text, re.M)
    latest = dict(re.findall(r"^\s+func (\S+) clk: latest (\S+)", text, re.M))
    earliest = dict(re.findall(r"^\s+func (\S+) clk: .*earliest (\S+)", text, re.M))
    return rows, verdict, over, latest, earliest


def arrival_row(lines, corner, label, log):
    values = [(float(r[2]), float(r[3])) for r in rows_of(lines, "clock_pin") if r[0] == label]
    registers = {r[1]: r for r in rows_of(lines, "registers") if r[0] == label}
    sinks = {r[1]: r for r in rows_of(lines, "sinks") if r[0] == label}
    if len(values) != 4 or set(registers) != {"clk", "ring_clk"} or set(sinks) != {"clk", "ring_clk"}:
        fail(f"{log}: incomplete {label} clock arrivals")
    name = "driven, underated" if label == "nominal" else label
    return [SHORT[corner], name, f"{min(v[0] for v in values):.4f} to {max(v[1] for v in values):.4f}",
            f"{float(registers['clk'][3]):.4f}", f"{float(registers['clk'][4]):.4f} to {float(registers['clk'][5]):.4f}",
            f"{float(registers['ring_clk'][4]):.4f} to {float(registers['ring_clk'][5]):.4f}",
            f"{float(sinks['ring_clk'][3]):.4f} to {float(sinks['ring_clk'][4]):.4f} ({sinks['ring_clk'][2]})"]


def clocks_section(report, build, timing, undriven):
    report.title("Clocks")
    rows = []
    top = [f"{build.figure('lrp_top', f'clock_arrival_clk_func_{c}_ns'):.3f}" for c in CORNERS]
    rows.append(["clk pin to the top's registers, mean", *top, "signoff/lrp_top/report.json"])
    pins = []
    for corner in CORNERS:
        values = [(float(r[2]), float(r[3])) for r in rows_of(timing[corner][0], "clock_pin") if r[0] == "signoff"]
        if len(values) != 4:
            fail(f"session {corner}: {len(values)} partition clock pins, not 4")
        pins.append(f"{min(v[0] for v in values):.2f} to {max(v[1] for v in values):.2f}")
    rows.append(["clk pin to the partitions' clk pins, early to late", *pins, "OpenROAD, sign-off db and SPEF"])
    part = [f"{build.figure('lrp_rx', f'clock_arrival_clk_func_{c}_ns'):.3f}" for c in CORNERS]
    rows.append(["partition clk pin to its registers, mean", *part, "signoff/lrp_rx/report.json"])
    skew, verdict, over, latest, earliest = hier_skew(build)
    sinks = {skew[("func", c, "clk")][0] for c in CORNERS}
    flat = [f"{float(skew[('func', c, 'clk')][2]):.3f} to {float(skew[('func', c, 'clk')][1]):.3f}" for c in CORNERS]
    rows.append([f"clk pin to all {'/'.join(sorted(sinks))} sinks, flat, earliest to latest", *flat,
                 "hier_checks/signoff/hier_skew.txt"])
    ring = [f"{build.figure('lrp_top', f'clock_arrival_ring_clk_func_{c}_ns'):.3f}" for c in CORNERS]
    rows.append(["ring_clk pin to its registers, mean", *ring, "signoff/lrp_top/report.json"])
    rows.append(["skew through the hierarchy, clk", *[skew[("func", c, "clk")][3] for c in CORNERS],
                 f"hier_skew.txt, HIERARCHY SKEW {verdict}"])
    report.table("as named per row", ["insertion delay (ns)", *[SHORT[c] for c in CORNERS], "source"], rows)
    for corner, value, limit in over:
        report.note(f"hier_skew.txt: func {corner} clk skew {value} ns over {limit} ns")
    for corner in CORNERS:
        if corner not in earliest or corner not in latest:
            fail(f"hier_checks/signoff/hier_skew.txt: no earliest or latest clk sink at {corner}")
        report.note(f"hier_skew.txt: func {SHORT[corner]} earliest {earliest[corner]}, latest {latest[corner]}")
    report.note("")

    # Hand-off views against the measured latency
    rows = []
    for corner in CORNERS:
        short = SHORT[corner]
        paths = lib_clock_paths(build.path("handoff", "lrp_top", f"lrp_top_{short}.lib"))
        for pin in ("clk", "ring_clk"):
            values = [paths.get((pin, kind), ("none", "none")) for kind in ("min_clock_tree_path", "max_clock_tree_path")]
            rows.append([short, pin, *values[0], *values[1]])
    report.table("handoff/lrp_top/lrp_top_CORNER.lib", ["corner", "pin", "min rise", "min fall", "max rise", "max fall"],
                 rows)
    rows = []
    for corner in CORNERS:
        lines, text, log = undriven[corner]
        for label in ("undriven", "underated"):
            values = [(float(r[2]), float(r[3])) for r in rows_of(lines, "clock_pin") if r[0] == label]
            rows.append(arrival_row(lines, corner, label, log))
        rows.append(arrival_row(timing[corner][0], corner, "nominal", timing[corner][2]))
    report.note("Clock arrival (rise) on the sign-off database and SPEF: undriven is the SDC without set_driving_cell")
    report.note("and with no source latency, as flow/scripts/views_lib.tcl reads it; underated is that without the")
    report.note("SDC's derates; driven, underated is the SDC as sign-off reads it without derates.")
    report.table("OpenROAD, sign-off db and SPEF",
                 ["corner", "setting", "u_rx*/clk", "clk registers mean", "clk registers", "ring_clk registers",
                  "ring_clk sinks"], rows)
    rows = []
    for corner in CORNERS:
        lines, text, log = undriven[corner]
        latency = parse_latency(text, log)
        low, low_pin, high, high_pin = latency["network"]
        rows.append([SHORT[corner], f"{low} at {low_pin}", f"{high} at {high_pin}", " / ".join(latency["internal"]),
                     " / ".join(latency["latency"])])
    report.table("report_clock_latency -include_internal_latency, undriven and underated, clk rise",
                 ["corner", "network min", "network max", "internal min / max", "latency min / max"], rows)


# SAMPLE BUSES
def buses_section(report, build, timing, boxes):
    lines = timing["slow_1p08V_125C"][0]
    bits = collections.defaultdict(list)
    for bus, name, total, diodes, in_channel, end, nets in rows_of(lines, "bus_bit"):
        bits[bus].append((name, float(total), int(diodes), int(in_channel), end))
    cells = collections.defaultdict(lambda: collections.defaultdict(list))
    for bus, name, stage, master, x, y, offset in rows_of(lines, "bus_cell"):
        cells[bus][int(stage)].append((master, float(x), float(y), float(offset)))
    layers = collections.defaultdict(collections.Counter)
    for bus, name, layer, length in rows_of(lines, "bus_layer"):
        layers[bus][layer] += float(length)
    segments = collections.defaultdict(list)
    for bus, layer, x0, y0, x1, y1 in rows_of(lines, "bus_segment"):
        segments[bus].append((layer, float(x0), float(y0), float(x1), float(y1)))
    caps = pin_capacitances(build.path("handoff", "lrp_top", "lrp_top_slow.lib"))
    report.title("Sample buses")
    rows = []
    stage_rows = []
    for bus in BUSES:
        if len(bits[bus]) != 33:
            fail(f"bus afe{bus}: {len(bits[bus])} bits traced, not 33")
        ends = {b[4].split("/")[0] for b in bits[bus]}
        lengths = [b[1] for b in bits[bus]]
        diodes = [b[2] for b in bits[bus]]
        slews = []
        slacks = []
        for corner in ("slow_1p08V_125C", "aged_1p08V_125C"):
            slew = [r for r in rows_of(timing[corner][0], "port_slew") if r[0] == f"afe{bus}"]
            path = [r for r in rows_of(timing[corner][0], "path") if r[0] == f"afe{bus}"]
            if len(slew) != 1 or len(path) != 1:
                fail(f"session {corner}: no slew or slack for afe{bus}")
            slews.append(f"{float(slew[0][1]):.3f}")
            slacks.append(f"{float(path[0][1]):+.3f}")
        bus_caps = [value for name, value in caps.items() if name.startswith(f"afe{bus}_")]
        if len(bus_caps) != 33:
            fail(f"lrp_top_slow.lib: {len(bus_caps)} afe{bus} pins, not 33")
        rows.append([f"afe{bus}", ",".join(sorted(ends)), f"{min(lengths):,.0f} to {max(lengths):,.0f}",
                     " ".join(f"{layer} {mm(length)}" for layer, length in sorted(layers[bus].items())),
                     f"{min(diodes)} to {max(diodes)} ({sum(diodes)})", sum(b[3] for b in bits[bus]),
                     " / ".join(slews), " / ".join(slacks), f"{1000 * max(bus_caps):.1f}"])
        for stage, placed in sorted(cells[bus].items()):
            masters = collections.Counter(p[0] for p in placed)
            stage_rows.append([f"afe{bus}", stage, ", ".join(f"{m} x{c}" for m, c in sorted(masters.items())),
                               f"{min(p[2] for p in placed):.2f} to {max(p[2] for p in placed):.2f}",
                               f"{max(p[3] for p in placed):.2f}"])
    report.table("OpenROAD, sign-off db; slews and slacks with sign-off SPEF at slow / aged; caps from lrp_top_slow.lib",
                 ["bus", "ends on", "wire per bit um", "wire by layer, whole bus (mm)", "diodes per bit (bus)",
                  "channel segments", "port net slew ns", "setup slack ns", "pin cap max fF"], rows)
    report.table("OpenROAD, sign-off db (cells from the pin to the partition, stage 1 next to the pin)",
                 ["bus", "stage", "cells", "y um", "x from pin um, max"], stage_rows)
    for corner in ("slow_1p08V_125C", "aged_1p08V_125C"):
        for bus in BUSES:
            path = [r for r in rows_of(timing[corner][0], "path") if r[0] == f"afe{bus}"][0]
            slew = [r for r in rows_of(timing[corner][0], "port_slew") if r[0] == f"afe{bus}"][0]
            report.note(f"{SHORT[corner]} afe{bus}: worst setup {path[1]} ns {path[2]} -> {path[3]}; worst slew at {slew[2]}")
    report.note("")

    # SRAMs beside the buses
    rows = []
    srams = {name: box for name, box in boxes.items() if name.split()[1].startswith("RM_IHPSG13")}
    for bus in BUSES:
        best = None
        for name, (x0, y0, x1, y1) in srams.items():
            for layer, a0, b0, a1, b1 in segments[bus]:
                dx = max(x0 - a1, a0 - x1, 0)
                dy = max(y0 - b1, b0 - y1, 0)
                distance = (dx * dx + dy * dy) ** 0.5
                if best is None or distance < best[0]:
                    best = (distance, name.split()[0], dx, dy)
        beside = []
        name = best[1]
        x0, y0, x1, y1 = next(box for key, box in srams.items() if key.split()[0] == name)
        for layer, a0, b0, a1, b1 in segments[bus]:
            if b1 > y0 and b0 < y1:
                beside.append((max(x0 - a1, a0 - x1, 0), max(b0, y0), min(b1, y1)))
        gap = min(b[0] for b in beside) if beside else best[0]
        rows.append([f"afe{bus}", name, f"{best[0]:.2f}", f"{gap:.2f}",
                     f"{y0:.2f} to {y1:.2f} ({y1 - y0:.2f})"])
    report.table("OpenROAD, sign-off db (routed segments against SRAM outlines)",
                 ["bus", "nearest SRAM", "distance um", "x gap over the SRAM's height um", "SRAM y um"], rows)
    total = sum(layers[bus]["Metal4"] for bus in BUSES)
    return total


# TRUNKS AND GLOBAL ROUTING
def trunk_report(build, level):
    path = build.path(level, "reports", "trunk_report.txt")
    text = read(path, "trunk report")
    rule = find(r"trunk nets with a trunk rule (\d+), without any rule (\d+)", text, path, "trunk rule count")
    nets = find(r"trunk nets (\d+)", text, path, "trunk net count")
    wires = {}
    for found in re.finditer(r"^(Metal\d|TopMetal\d)\s+wire\s+([\d.]+)\s+(\d+)\s+([\d.]+)\s*$", text, re.M):
        wires[(found.group(1), found.group(2))] = float(found.group(4))
    missed = find(r"missed wire segments (\d+) on (\d+) trunk nets", text, path, "missed segments")
    missed_length = sum(float(m) for m in re.findall(r"length ([\d.]+) .*MISS", text))
    verdict = find(r"^TRUNK REPORT (PASS|FAIL)", text, path, "verdict", re.M).group(1)
    for layer in ("Metal4", "Metal5"):
        if (layer, "0.400") not in wires:
            fail(f"{path}: no {layer} wire at 0.400 um")
    if int(missed.group(1)) and not missed_length:
        fail(f"{path}: {missed.group(1)} missed segments but no MISS lines")
    return {"rule": rule.group(1), "nets": nets.group(1), "m4": wires[("Metal4", "0.400")],
            "m5": wires[("Metal5", "0.400")], "missed": missed.groups(), "missed_length": missed_length,
            "verdict": verdict}


def global_route(build, level):
    path = build.path(level, "logs", "ihp-sg13g2", level, "base", "5_1_grt.log")
    text = read(path, "global route log")
    reports = text.split("[INFO GRT-0096] Final congestion report:")
    if len(reports) < 2:
        fail(f"{path}: no final congestion report")
    last = reports[-1]
    usage = {}
    for found in re.finditer(r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", last, re.M):
        usage[found.group(1)] = (found.group(4), found.group(7))
    for layer in ("Metal4", "Metal5", "Total"):
        if layer not in usage:
            fail(f"{path}: no {layer} row in the final congestion report")
    errors = sorted(set(re.findall(r"\[ERROR (\w+-\d+)\]", text)))
    stops = sorted(set(re.findall(r"(GRT-0232)", text)))
    repairs = len(re.findall(r"^repair_timing ", text, re.M))
    return usage, errors + stops, repairs


def trunks_section(report, build, bus_metal4):
    report.title("Clock trunks and global routing")
    trunks = {level: trunk_report(build, level) for level in ("lrp_top", "lrp_rx")}
    routes = {level: global_route(build, level) for level in ("lrp_top", "lrp_rx")}
    rows = [
        ["trunk nets with CLOCK_TRUNK", *[f"{trunks[l]['rule']} of {trunks[l]['nets']}" for l in trunks]],
        ["trunk wire at 0.4 um, Metal4 / Metal5 (mm)", *[f"{mm(trunks[l]['m4'])} / {mm(trunks[l]['m5'])}" for l in trunks]],
        ["Metal1 to Metal3 wire over 3 um from a pin",
         *[f"{trunks[l]['missed'][0]} on {trunks[l]['missed'][1]} nets ({mm(trunks[l]['missed_length'])} mm)"
           for l in trunks]],
        ["trunk report verdict", *[f"TRUNK REPORT {trunks[l]['verdict']}" for l in trunks]],
        ["global route usage, Metal4 / Metal5", *[f"{routes[l][0]['Metal4'][0]}% / {routes[l][0]['Metal5'][0]}%"
                                                  for l in routes]],
        ["global route overflow, all layers", *[f"{routes[l][0]['Total'][1]} ({routes[l][0]['Total'][0]}% usage)"
                                                for l in routes]],
        ["errors or GRT-0232 in 5_1_grt.log", *[", ".join(routes[l][1]) or "none" for l in routes]],
        ["repair_timing calls in 5_1_grt.log", *[routes[l][2] for l in routes]],
    ]
    report.table("LEVEL/reports/trunk_report.txt, LEVEL/logs/ihp-sg13g2/LEVEL/base/5_1_grt.log",
                 ["figure", "lrp_top", "lrp_rx"], rows)
    metal4 = build.figure("lrp_top", "wire_length_Metal4_um")
    report.table("OpenROAD on the sign-off db; signoff/lrp_top/report.json wire_length_Metal4_um",
                 ["Metal4 at the top", "mm"],
                 [["sample buses", mm(bus_metal4)], ["clock trunks at 0.4 um", mm(trunks["lrp_top"]["m4"])],
                  ["all nets", mm(metal4)]])


# SCAN
def scan_section(report, build):
    report.title("Scan")
    rows = []
    for level in ("lrp_top", "lrp_rx"):
        path = build.path("signoff_checks", f"scan_shift_{level}.log")
        text = read(path, "scan shift log")
        chains = [(int(c), int(f)) for c, f in re.findall(r"^chain (\d+): (\d+) flops", text, re.M)]
        verdict = find(rf"^(PASS|FAIL) {level}: (\d+) chains", text, path, "verdict", re.M)
        status = read(build.path("signoff_checks", f"scan_shift_{level}.status"), "scan shift status").strip()
        if not chains:
            fail(f"{path}: no chain lines")
        groups = collections.defaultdict(list)
        for chain, flops in chains:
            groups[flops].append(chain)
        for flops, members in sorted(groups.items()):
            rows.append([level, ",".join(map(str, members)), flops, f"{verdict.group(1)} {verdict.group(2)} chains",
                         f"status {status}"])
    report.table("signoff_checks/scan_shift_LEVEL.log (scan shift of the final netlists)",
                 ["netlist", "chains", "flops", "verdict", "step"], rows)


# PATHS TO THE RESULT
def paths_section(report, build, timing):
    report.title("Result path timing")
    figures = build.report("lrp_top")["figures"]
    for key in ("bench_min_timestamp_latency_cycles", "bench_max_timestamp_latency_cycles"):
        if key not in figures:
            fail(f"signoff/lrp_top/report.json: no figure {key}")
    report.note(f"timestamp latency in the bench: {figures['bench_min_timestamp_latency_cycles']:.0f} to "
                f"{figures['bench_max_timestamp_latency_cycles']:.0f} cycles (signoff/lrp_top/report.json)")
    report.note("")
    rows = []
    for corner in ("slow_1p08V_125C", "aged_1p08V_125C"):
        slacks, worst = sta_facts(build, "lrp_rx", corner)
        setup = [s for s in slacks if s[0] == "max"]
        end = min(setup, key=lambda s: s[3])
        if abs(end[3] - worst["max"]) > 1e-6:
            fail(f"lrp_rx {corner}: worst endpoint {end[3]} differs from the worst slack {worst['max']}")
        outputs = [s for s in setup if s[2] and re.match(r"(res_|fp_)", s[4])]
        if not outputs:
            fail(f"lrp_rx {corner}: no res_* or fp_* output slacks in sta.tsv")
        out = min(outputs, key=lambda s: s[3])
        rows.append(["lrp_rx", SHORT[corner], "anywhere", f"{end[3]:+.3f}", end[5], end[4]])
        rows.append(["lrp_rx", SHORT[corner], "res_* and fp_* pins", f"{out[3]:+.3f}", out[5], out[4]])
    for corner in ("slow_1p08V_125C", "aged_1p08V_125C"):
        lines = timing[corner][0]
        paths = {r[0]: r for r in rows_of(lines, "path")}
        for part in PARTITIONS:
            label = f"{part} u_combiner"
            if label not in paths:
                fail(f"session {corner}: no path {label}")
            rows.append(["lrp_top", SHORT[corner], f"{part} pins into u_combiner", f"{float(paths[label][1]):+.3f}",
                         paths[label][2], paths[label][3]])
        for unit in UNITS:
            if unit not in paths:
                fail(f"session {corner}: no path into {unit}")
            rows.append(["lrp_top", SHORT[corner], f"into {unit}", f"{float(paths[unit][1]):+.3f}", paths[unit][2],
                         paths[unit][3]])
    report.table("lrp_rx: signoff/lrp_rx/timing/func/CORNER/sta.tsv; lrp_top: OpenROAD, sign-off db, SPEF and SDC",
                 ["level", "corner", "stage", "setup slack ns", "from", "to"], rows)


# SIGN-OFF VERDICTS AND OPEN ITEMS
def timing_check(report, build, timing):
    rows = []
    for corner in CORNERS:
        worst = {r[0]: float(r[1]) for r in rows_of(timing[corner][0], "worst")}
        setup = build.figure("lrp_top", f"setup_slack_func_{corner}_ns")
        hold = build.figure("lrp_top", f"hold_slack_func_{corner}_ns")
        # The session must time the design as sign-off does, to within a picosecond.
        if set(worst) != {"setup", "hold"} or abs(worst["setup"] - setup) > 0.001 or abs(worst["hold"] - hold) > 0.001:
            fail(f"session {corner}: worst slacks {worst} differ from sign-off's {setup:.4f} / {hold:.4f}")
        rows.append([SHORT[corner], f"{setup:+.3f}", f"{worst['setup']:+.3f}", f"{hold:+.3f}", f"{worst['hold']:+.3f}"])
    report.table("signoff/lrp_top/report.json against this script's sessions",
                 ["corner", "setup, sign-off", "setup, session", "hold, sign-off", "hold, session"], rows)


def verdicts_section(report, build):
    report.title("Sign-off verdicts")
    for level in ("lrp_rx", "lrp_top"):
        data = build.report(level)
        for key in ("verdict", "checks"):
            if key not in data:
                fail(f"signoff/{level}/report.json: no {key}")
        report.note(f"{level}: SIGNOFF {data['verdict']}, release {data.get('release')}, "
                    f"not run: {', '.join(data.get('not_run') or []) or 'none'}")
        counts = collections.Counter(check["status"] for check in data["checks"].values())
        report.note("  checks: " + ", ".join(f"{count} {status}" for status, count in sorted(counts.items())))
        for name, check in data["checks"].items():
            if check["status"] in ("pass", "n/a"):
                continue
            for item in check["items"]:
                if item["status"] != "pass":
                    report.note(f"  {name} {item['status']}: {item['name']}: {item['text']}")
                    if item.get("pending"):
                        report.note(f"    pending: {item['pending']}")
        rows = []
        for corner in CORNERS:
            figures = [f"{build.figure(level, f'{side}_slack_func_{corner}_ns'):+.3f}" for side in ("setup", "hold")]
            electrical = [item for item in data["checks"].get("electrical", {}).get("items", [])
                          if item["name"] == f"slew/func/{corner}"]
            if len(electrical) != 1:
                fail(f"signoff/{level}/report.json: no electrical slew item at {corner}")
            rows.append([SHORT[corner], *figures, electrical[0]["text"]])
        report.table(f"signoff/{level}/report.json", ["corner", "setup ns", "hold ns", "slew"], rows)
        items = {item["name"]: item["text"] for item in data["checks"].get("slack", {}).get("items", [])}
        for corner in CORNERS:
            for side in ("setup", "hold"):
                name = f"{side}/func/{corner}"
                if name not in items:
                    fail(f"signoff/{level}/report.json: no slack item {name}")
                report.note(f"  {name}: {items[name]}")
        report.note("")
        rows = [[key, f"{build.figure(level, key):.4g}"] for key in
                ("die_width_um", "die_height_um", "clock_latency_ns", "clock_skew_ns", "power_mw", "ir_drop_pct",
                 "drc_violations", "router_violations")]
        report.table(f"signoff/{level}/report.json figures", ["figure", "value"], rows)

    rows = []
    for path in sorted(glob.glob(build.path("signoff_checks", "*.status"))):
        status = read(path, "step status").strip()
        if not re.fullmatch(r"\d+", status):
            fail(f"{path}: cannot parse status {status!r}")
        rows.append([os.path.basename(path)[:-7], "PASS" if status == "0" else "FAIL"])
    report.table("signoff_checks/*.status (tests/signoff.sh)", ["step", "result"], rows)

    path = build.path("hier_checks", "signoff", "flat_timing.txt")
    text = read(path, "flat timing report")
    rows = []
    for found in re.finditer(r"^(func|shift)\s+(\S+)\s+([-\d.]+)\s+(\d+)\s+([-\d.]+)\s+(\d+)\s+\d+\s*$", text, re.M):
        rows.append(list(found.groups()))
    if len(rows) != 2 * len(CORNERS):
        fail(f"{path}: {len(rows)} mode and corner rows, not {2 * len(CORNERS)}")
    verdict = find(r"^FLAT TIMING (PASS|FAIL)", text, path, "verdict", re.M).group(1)
    report.table(f"hier_checks/signoff/flat_timing.txt, FLAT TIMING {verdict}",
                 ["mode", "corner", "setup ns", "failing", "hold ns", "failing"], rows)
    worst = re.findall(r"^  (?:worst func .*|func .*(?:under|over).*)$", text, re.M)
    if len(worst) < 2 * len(CORNERS):
        fail(f"{path}: {len(worst)} worst path lines in func mode, not {2 * len(CORNERS)} or more")
    for line in worst:
        report.note(line.strip())
    path = build.path("hier_checks", "signoff", "clock_slew.txt")
    verdict = find(r"^CLOCK SLEW (PASS|FAIL)", read(path, "clock slew report"), path, "verdict", re.M).group(1)
    report.note(f"hier_checks/signoff/clock_slew.txt: CLOCK SLEW {verdict}")


def outline_section(report, build, timing):
    lines = timing["slow_1p08V_125C"][0]
    die = rows_of(lines, "die")
    core = rows_of(lines, "core")
    if len(die) != 1 or len(core) != 1:
        fail("top session: no die or core box")
    die = list(map(float, die[0]))
    core = list(map(float, core[0]))
    report.title("Outline")
    report.table("OpenROAD, signoff/lrp_top/layout/final.odb", ["figure", "um"], [
        ["die", f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f}"],
        ["core", f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f}"],
        ["margin west / east", f"{core[0] - die[0]:.2f} / {die[2] - core[2]:.2f}"],
        ["margin south / north", f"{core[1] - die[1]:.2f} / {die[3] - core[3]:.2f}"],
        ["core centre x", f"{(core[0] + core[2]) / 2:.2f}"]])
    boxes = {}
    rows = []
    for name, x0, y0, x1, y1 in rows_of(lines, "box"):
        boxes[name] = tuple(map(float, (x0, y0, x1, y1)))
        rows.append([name, x0, y0, x1, y1])
    report.table("OpenROAD, signoff/lrp_top/layout/final.odb", ["macro", "x0", "y0", "x1", "y1"], rows)
    channels = rows_of(lines, "channel")
    report.note("channels between partitions: " + ", ".join(f"x {a} to {b} ({float(b) - float(a):.2f} um)"
                                                            for a, b in channels))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Run figures of doc/integration.rst from one build folder")
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--repo", required=True, help="checkout the run was made from")
    parser.add_argument("--work", help="folder for the session logs (default BUILD/integration_figures)")
    parser.add_argument("--out", help="write the tables here once all of them are made")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    build = Build(args.build, args.repo)
    args.work = os.path.abspath(args.work or build.path("integration_figures"))
    os.makedirs(args.work, exist_ok=True)
    report = Report()
    try:
        if not os.path.isdir(build.build):
            fail(f"build folder not found: {build.build}")
        commit = subprocess.run(["git", "-C", build.repo, "log", "-1", "--format=%h %s"], capture_output=True,
                                text=True)
        if commit.returncode != 0:
            fail(f"{build.repo} is not a git checkout")
        report.note(f"build {build.build}")
        report.note(f"checkout {build.repo} at {commit.stdout.strip()}")
        for level in ("lrp_rx", "lrp_top"):
            report.note(f"{level} sign-off: SIGNOFF {build.report(level).get('verdict')}")

        timing = {}
        undriven = {}
        for corner in CORNERS:
            flags = {"layout": 1, "buses": 1} if corner == "slow_1p08V_125C" else {}
            timing[corner] = session(args, build, f"top_{SHORT[corner]}", "lrp_top", corner, **flags)
            undriven[corner] = session(args, build, f"top_{SHORT[corner]}_undriven", "lrp_top", corner, undriven=1)
        partition = session(args, build, "rx_layout", "lrp_rx", layout=1)
        sheet = {r[0]: float(r[1]) for r in rows_of(timing["slow_1p08V_125C"][0], "sheet")}
        grids = {"lrp_top": rows_of(timing["slow_1p08V_125C"][0], "grid"), "lrp_rx": rows_of(partition[0], "grid")}
        for level, grid in grids.items():
            if not grid:
                fail(f"no power grid found in the {level} database")

        boxes = outline_section(report, build, timing)
        lef = pins_section(report, build)
        clocks_section(report, build, timing, undriven)
        bus_metal4 = buses_section(report, build, timing, boxes)
        scan_section(report, build)
        straps = straps_section(report, build, lef, grids)
        strap_drop(report, build, straps, sheet)
        ir_section(report, build)
        keepout_section(report, build, lef)
        trunks_section(report, build, bus_metal4)
        paths_section(report, build, timing)
        report.title("Timing against sign-off")
        timing_check(report, build, timing)
        verdicts_section(report, build)
    except FigureError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1
    text = report.text()
    if args.out:
        with open(args.out, "w") as output:
            output.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
