#!/usr/bin/env python3
import argparse
import functools
import os
import re
import sys
from pathlib import Path

AGING = 1.08
MAX_TRANSITION = 0.8
MAX_CLOCK_TRANSITION = 0.35
TRUNK_LAYERS = ("Metal4", "Metal5")
SLOW = "slow_1p08V_125C"
AGED = "aged_1p08V_125C"

PLATFORM_LIB = "$FLOW_HOME/platforms/ihp-sg13g2/lib"
SRAM_LIB = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
TECH_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
LIBRARIES = (
    "sg13g2_stdcell",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
)

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CHECK_TYPES = ("setup", "hold", "recovery", "removal", "skew", "min_pulse", "minimum_period",
               "nochange", "non_seq")
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


class GradeError(Exception):
    pass


def expand(path):
    text = os.path.expandvars(path)
    if "$" in text:
        raise GradeError(f"{path}: FLOW_HOME and PDK_ROOT must be set")
    return Path(text)


def kit_library(name):
    # Same search order as the sign-off tool: the platform's copy first, then the SRAM kit.
    for folder in (PLATFORM_LIB, SRAM_LIB):
        path = expand(folder) / f"{name}_{SLOW}.lib"
        if path.is_file():
            return path
    raise GradeError(f"{name}: no {SLOW} Liberty in {PLATFORM_LIB} or {SRAM_LIB}")


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise GradeError("unbalanced braces")


def timing_groups(text):
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        end = group_end(text, match.end() - 1)
        yield match.end(), end


def tables(text):
    """(name, start, end) of every delay and transition table, with the span of its values."""
    found = []
    for match in re.finditer(r"\b(%s)\s*\([^)]*\)\s*\{" % "|".join(TABLES), text):
        end = group_end(text, match.end() - 1)
        values = re.search(r"\bvalues\s*\((.*?)\)\s*;", text[match.end():end], re.S)
        if not values:
            raise GradeError(f"{match.group(1)} at offset {match.start()} has no values")
        found.append((match.group(1), match.end() + values.start(1), match.end() + values.end(1)))
    return found


def numbers(span):
    return [float(value) for value in NUMBER.findall(span)]


# LIBERTY READER

TOKEN = re.compile(r"""
    (?P<skip>[ \t\r\f]+|\\\r?\n|/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<newline>\n)
  | (?P<mark>[(){}:;,])
  | (?P<word>(?:\[[^\]\n]*\]|[^\s(){}:;,"\[\]\\])+)
  | (?P<other>.)
""", re.S | re.X)


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = [], []

    def first(self, name, default=""):
        return next((value for key, value in self.attributes if key == name), default)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


@functools.lru_cache(maxsize=4)
def parse(text):
    tokens = [(match.lastgroup, match.group(), match.start())
              for match in TOKEN.finditer(text) if match.lastgroup != "skip"]
    tokens.append(("end", "", len(text)))

    def fail(index, message):
        line = text.count("\n", 0, tokens[index][2]) + 1
        raise GradeError(f"line {line}: {message}")

    def next_token(index):
        while tokens[index][0] == "newline":
            index += 1
        return index

    def arguments(index):
        args, part = [], []
        while tokens[index][1] != ")":
            kind, token, _ = tokens[index]
            if kind in ("end", "other") or token in "{}:;(":
                fail(index, f"unexpected {token or 'end of file'} in a parameter list")
            if token == ",":
                args.append(" ".join(part))
                part = []
            elif kind != "newline":
                part.append(unquote(token))
            index += 1
        if part or args:
            args.append(" ".join(part))
        return tuple(args), index + 1

    def body(index, group):
        while True:
            kind, token, _ = tokens[index]
            if kind == "newline" or token == ";":
                index += 1
                continue
            if token == "}" or kind == "end":
                return index
            if kind != "word":
                fail(index, f"unexpected {token}")
            mark = next_token(index + 1)
            if tokens[mark][1] == ":":
                index, value = mark + 1, []
                while tokens[index][0] not in ("newline", "end") and tokens[index][1] not in ";}":
                    if tokens[index][0] == "other" or tokens[index][1] in "{(:":
                        fail(index, f"unexpected {tokens[index][1]} in the value of {token}")
                    value.append(unquote(tokens[index][1]))
                    index += 1
                if not value:
                    fail(index, f"{token} has no value")
                group.attributes.append((token, " ".join(value)))
            elif tokens[mark][1] == "(":
                args, index = arguments(mark + 1)
                opening = next_token(index)
                if tokens[opening][1] == "{":
                    child = Group(token, args)
                    index = body(opening + 1, child)
                    if tokens[index][1] != "}":
                        fail(index, f"{token} ({', '.join(args)}) is not closed")
                    index += 1
                    group.groups.append(child)
                else:
                    group.attributes.append((token, args))
            else:
                fail(mark, f"{token} is neither an attribute nor a group")

    top = Group("", ())
    index = body(0, top)
    if tokens[index][0] != "end":
        fail(index, "unbalanced braces")
    if [group.kind for group in top.groups] != ["library"] or top.attributes:
        raise GradeError("the file does not hold exactly one library group")
    return top.groups[0]


# COMPARISON WITH THE KIT
# The aged view is the max-delay view of sign-off, so every value that makes a path, a
# load or the power look better than the kit's slow corner loosens it.
BELOW, ABOVE = "below", "above"
DIRECTION = {
    "delay": BELOW,            # a shorter delay hides late arrivals
    "transition": BELOW,       # a faster slew shortens the next stage's delay
    "setup": BELOW,            # a shorter requirement accepts later data
    "hold": BELOW,             # a shorter requirement accepts earlier data changes
    "recovery": BELOW,         # setup of the asynchronous controls
    "removal": BELOW,          # hold of the asynchronous controls
    "non_seq_setup": BELOW,
    "non_seq_hold": BELOW,
    "nochange": BELOW,
    "min_pulse_width": BELOW,  # a shorter pulse passes
    "minimum_period": BELOW,
    "pin capacitance": BELOW,  # a lighter pin load shortens the driver's delay
    "min_capacitance": BELOW,  # a lower floor admits loads the kit excludes
    "max_capacitance": ABOVE,  # a higher limit admits loads beyond the characterized range
    "max_transition": ABOVE,   # likewise for slews
    "max_fanout": ABOVE,
    "internal_power": BELOW,   # less switching energy understates power and IR drop
    "leakage": BELOW,          # likewise for static power
}
CONSTRAINTS = ("non_seq_setup", "non_seq_hold", "setup", "hold", "recovery", "removal", "nochange",
               "min_pulse_width", "minimum_period")
PIN_GROUPS = ("pin", "bus", "bundle")
PIN_ATTRIBUTES = {
    "capacitance": "pin capacitance",
    "rise_capacitance": "pin capacitance",
    "fall_capacitance": "pin capacitance",
    "rise_capacitance_range": "pin capacitance",
    "fall_capacitance_range": "pin capacitance",
    "max_capacitance": "max_capacitance",
    "min_capacitance": "min_capacitance",
    "max_transition": "max_transition",
    "max_fanout": "max_fanout",
}
ATTRIBUTES = {
    "default_input_pin_cap": "pin capacitance",
    "default_inout_pin_cap": "pin capacitance",
    "default_output_pin_cap": "pin capacitance",
    "default_max_capacitance": "max_capacitance",
    "default_max_transition": "max_transition",
    "default_max_fanout": "max_fanout",
    "default_cell_leakage_power": "leakage",
    "cell_leakage_power": "leakage",
}
IDENTITY = ("related_pin", "timing_type", "timing_sense", "when", "related_pg_pin", "related_output_pin",
            "related_bus_pins")
INDEXES = ("index_1", "index_2", "index_3")


class Tally(dict):
    """Values compared per kind, with the worst aged/kit ratio over positive kit values."""

    def __init__(self):
        super().__init__()
        self.tables = 0

    def add(self, kind, kit_value, value):
        count, worst = self.get(kind, (0, None))
        if kit_value > 0 and kind in DIRECTION:
            ratio = value / kit_value
            if worst is None or (ratio < worst if DIRECTION[kind] == BELOW else ratio > worst):
                worst = ratio
        self[kind] = (count + 1, worst)


def float_values(values, label, name):
    try:
        return [float(value) for value in values]
    except ValueError:
        raise GradeError(f"{label}: {name} is not a number ({' '.join(values)})") from None


def table_kind(kind, parent):
    if parent.kind == "timing":
        if kind in ("cell_rise", "cell_fall"):
            return "delay"
        if kind in ("rise_transition", "fall_transition"):
            return "transition"
        if kind in ("rise_constraint", "fall_constraint"):
            timing_type = parent.first("timing_type")
            return next((prefix for prefix in CONSTRAINTS if timing_type.startswith(prefix)), None)
    if parent.kind == "internal_power" and kind in ("rise_power", "fall_power", "power"):
        return "internal_power"
    return None


def group_key(group):
    # The aged corner's names are read back as the kit's, so the two views pair up.
    args = tuple(arg.replace(AGED, SLOW) for arg in group.args) if group.kind in ("library", "operating_conditions") else group.args
    identity = tuple((name, value) for name, value in group.attributes if name in IDENTITY) \
        if group.kind in ("timing", "internal_power", "leakage_power") else ()
    return group.kind, args, identity


def group_label(group, parent_label):
    if group.kind == "cell":
        return group.args[0]
    if group.kind in PIN_GROUPS + ("pg_pin",):
        return f"{parent_label}/{group.args[0]}"
    if group.kind == "timing":
        label = f"{parent_label} {group.first('timing_type', 'combinational')} arc from {group.first('related_pin', '?')}"
    elif group.kind == "internal_power":
        label = f"{parent_label} internal_power" + (f" from {group.first('related_pin')}" if group.first("related_pin") else "")
    elif group.kind == "leakage_power":
        label = f"{parent_label} leakage_power"
    else:
        return f"{parent_label} {group.kind}" + (f" ({', '.join(group.args)})" if group.args else "")
    return label + (f" when {group.first('when')}" if group.first("when") else "")


def compare_value(kind, kit_value, value, label, tally, factor=None):
    if value < kit_value if DIRECTION[kind] == BELOW else value > kit_value:
        raise GradeError(f"{label}: {kind} value {value:g} is {DIRECTION[kind]} the kit's {kit_value:g}")
    if factor and abs(value - kit_value * factor) > 1e-6 * max(1.0, abs(kit_value)):
        raise GradeError(f"{label}: {kind} value {value:g} is not {factor} times the kit's {kit_value:g}")
    tally.add(kind, kit_value, value)


def compare_table(kind, kit, derived, label, tally, factor):
    for name in INDEXES:
        if kit.first(name, None) != derived.first(name, None):
            raise GradeError(f"{label}: {name} differs from the kit's")
    kit_rows, rows = kit.first("values", ()), derived.first("values", ())
    kit_shape, shape = [len(numbers(row)) for row in kit_rows], [len(numbers(row)) for row in rows]
    if kit_shape != shape:
        raise GradeError(f"{label}: the table has {len(shape)} rows of {shape[:1] or [0]} values, the kit's {len(kit_shape)} of {kit_shape[:1] or [0]}")
    for kit_value, value in zip(numbers(" ".join(kit_rows)), numbers(" ".join(rows))):
        compare_value(kind, kit_value, value, label, tally, factor if kind in ("delay", "transition") else None)


def compare_attributes(kit, derived, label, tally, skip):
    kit_values, values = {}, {}
    for name, value in kit.attributes:
        kit_values.setdefault(name, []).append(value)
    for name, value in derived.attributes:
        values.setdefault(name, []).append(value)
    added = sorted(values.keys() - kit_values.keys())
    if added:
        raise GradeError(f"{label}: {added[0]} is not in the kit")
    for name, kit_list in kit_values.items():
        value_list = values.get(name, [])
        if len(value_list) != len(kit_list):
            raise GradeError(f"{label}: {name} appears {len(value_list)} times, {len(kit_list)} in the kit")
        if name in skip:
            continue
        kind = PIN_ATTRIBUTES.get(name) if kit.kind in PIN_GROUPS else ATTRIBUTES.get(name)
        if kit.kind == "leakage_power" and name == "value":
            kind = "leakage"
        for kit_value, value in zip(kit_list, value_list):
            if kind:
                kit_numbers = float_values(kit_value if isinstance(kit_value, tuple) else kit_value.split(), label, name)
                these = float_values(value if isinstance(value, tuple) else value.split(), label, name)
                if len(kit_numbers) != len(these):
                    raise GradeError(f"{label}: {name} has {len(these)} values, {len(kit_numbers)} in the kit")
                for kit_number, number in zip(kit_numbers, these):
                    compare_value(kind, kit_number, number, f"{label} {name}", tally)
            elif name == "default_operating_conditions" and value.replace(AGED, SLOW) == kit_value:
                tally.add("other", 0, 0)
            elif value != kit_value:
                raise GradeError(f"{label}: {name} is {value}, the kit's is {kit_value}")
            else:
                tally.add("other", 0, 0)


def compare_group(kit, derived, parent, label, tally, factor):
    table = table_kind(kit.kind, parent) if parent else None
    compare_attributes(kit, derived, label, tally, INDEXES + ("values",) if table else ())
    if table:
        compare_table(table, kit, derived, label, tally, factor)
        tally.tables += 1

    kit_groups, groups = {}, {}
    for group in kit.groups:
        kit_groups.setdefault(group_key(group), []).append(group)
    for group in derived.groups:
        groups.setdefault(group_key(group), []).append(group)
    for key, group_list in groups.items():
        if len(group_list) > len(kit_groups.get(key, [])):
            raise GradeError(f"{group_label(group_list[-1], label)} is not in the kit")
    for key, kit_list in kit_groups.items():
        group_list = groups.get(key, [])
        if len(group_list) < len(kit_list):
            raise GradeError(f"{group_label(kit_list[len(group_list)], label)} is in the kit but missing in the derived view")
        for kit_group, group in zip(kit_list, group_list):
            compare_group(kit_group, group, kit, group_label(kit_group, label), tally, factor)


def read_view(text, where, view):
    try:
        return parse(text)
    except GradeError as error:
        raise GradeError(f"{where}: {view} view, {error}") from None


def check_tightened(kit_text, aged_text, where, factor=AGING):
    """Every value of the aged view is the kit's or tighter, and every delay and transition is the kit's times AGING."""
    kit, aged = read_view(kit_text, where, "kit"), read_view(aged_text, where, "aged")
    tally = Tally()
    try:
        compare_group(kit, aged, None, "library", tally, factor)
    except GradeError as error:
        raise GradeError(f"{where}: {error}") from None
    for kind in ("delay", "transition", "pin capacitance", "max_transition"):
        if kind not in tally:
            raise GradeError(f"{where}: no {kind} values found to compare with the kit")
    return tally


def summary(tally):
    lines = [f"  {'kind':<16} {'values':>8}  worst aged/kit"]
    for kind in [*DIRECTION, "other"]:
        if kind in tally:
            count, worst = tally[kind]
            worst = "identical" if kind == "other" else "-" if worst is None else f"{worst:.6g}"
            lines.append(f"  {kind:<16} {count:>8}  {worst}")
    return "\n".join(lines)


# TABLE CHECKS

def check_arcs(text, where):
    arcs = 0
    for start, end in timing_groups(text):
        body = text[start:end]
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)", body)
        kind = kind.group(1) if kind else "combinational"
        if kind.startswith(CHECK_TYPES):
            continue
        present = set(re.findall(r"\b(%s)\s*\(" % "|".join(TABLES), body))
        arcs += 1
        if not present & {"cell_rise", "cell_fall"}:
            raise GradeError(f"{where}: a {kind} arc has no cell_rise or cell_fall table")
        for edge in ("rise", "fall"):
            if f"cell_{edge}" in present and f"{edge}_transition" not in present:
                raise GradeError(f"{where}: a {kind} arc has cell_{edge} but no {edge}_transition table")
    if not arcs:
        raise GradeError(f"{where}: no delay arcs found")
    return arcs





# SCALING

def scale_values(span, factor):
    def scaled(match):
        kit_value = float(match.group(0))
        value = kit_value * factor
        if value < kit_value:
            raise GradeError(f"scaling {kit_value} by {factor} gives {value}, below the kit's value")
        return f"{value:.9g}"
    return NUMBER.sub(scaled, span)


def clamp_limit(match):
    kit_value = float(match.group(2))
    return f"{match.group(1)}{min(kit_value, MAX_TRANSITION):g}{match.group(3)}"


def age(kit_text, factor):
    pieces, last = [], 0
    for _, start, end in tables(kit_text):
        pieces += [kit_text[last:start], scale_values(kit_text[start:end], factor)]
        last = end
    text = "".join(pieces) + kit_text[last:]

    # The library and its operating conditions take the aged corner's name, so that the
    # sign-off tool and OpenSTA keep the aged view apart from the kit's slow one.
    text = re.sub(r"(\blibrary\s*\(\s*\"?\w*?)" + SLOW, r"\g<1>" + AGED, text, count=1)
    text = re.sub(r"(\boperating_conditions\s*\(\s*\"?\w*?)" + SLOW, r"\g<1>" + AGED, text)
    text = re.sub(r"(\bdefault_operating_conditions\s*:\s*\"?\w*?)" + SLOW, r"\g<1>" + AGED, text)

    # Pin limits below 0.8 ns (the SRAM inputs) stay as the kit gives them.
    return re.sub(r"(max_transition\s*:\s*\"?)(%s)(\"?\s*;)" % NUMBER.pattern, clamp_limit, text)


# TECHNOLOGY LEF

def layer_rules(lef_text, layer):
    body = re.search(rf"^\s*LAYER\s+{layer}\s*$(.*?)^\s*END\s+{layer}\b", lef_text, re.M | re.S)
    if not body:
        raise GradeError(f"technology LEF has no layer {layer}")
    body = re.sub(r"#.*", "", body.group(1))
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
    if not width:
        raise GradeError(f"{layer}: no WIDTH in the technology LEF")
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body, re.S)
    rows = []
    if table:
        for row in re.findall(r"WIDTH\s+([\d.]+)((?:\s+[\d.]+)+)", table.group(1)):
            rows.append((float(row[0]), [float(value) for value in row[1].split()]))
    if spacing:
        least = float(spacing.group(1))
    elif rows:
        least = rows[0][1][0]
    else:
        raise GradeError(f"{layer}: no SPACING or SPACINGTABLE in the technology LEF")
    return float(width.group(1)), least, rows


def trunk_rule(lef_text):
    rule = {}
    for layer in TRUNK_LAYERS:
        width, spacing, rows = layer_rules(lef_text, layer)
        trunk_width, trunk_spacing = 2 * width, 2 * spacing
        # A wide wire may need more than twice the minimum spacing on a long parallel run.
        needed = max([spacings[-1] for least_width, spacings in rows if trunk_width >= least_width] or [spacing])
        if trunk_spacing < needed:
            raise GradeError(f"{layer}: double spacing {trunk_spacing} is below the {needed} that the kit needs at width {trunk_width}")
        rule[layer] = (round(trunk_width, 4), round(trunk_spacing, 4))
    return rule


def fragment(libraries, rule):
    lines = [
        "set grade_dir [file dirname [file normalize [info script]]]",
        f"set grade_corner {AGED}",
        "set grade_aged_libs [list \\",
        *[f"  [file join $grade_dir {path.name}] \\" for path in libraries],
        "]",
        "",
        f"set grade_max_transition {MAX_TRANSITION:g}",
        f"set grade_max_clock_transition {MAX_CLOCK_TRANSITION:g}",
        "",
        "# Clock trunk rule, for create_ndr -width and -spacing",
        "set grade_trunk_ndr CLOCK_TRUNK",
        f"set grade_trunk_layers {{{' '.join(rule)}}}",
        "set grade_trunk_width {" + " ".join(f"{layer} {width:g}" for layer, (width, _) in rule.items()) + "}",
        "set grade_trunk_spacing {" + " ".join(f"{layer} {spacing:g}" for layer, (_, spacing) in rule.items()) + "}",
        "",
    ]
    return "\n".join(lines)


def kit_default_limit(texts):
    limits = [float(value) for text in texts for value in re.findall(r"default_max_transition\s*:\s*\"?(%s)" % NUMBER.pattern, text)]
    return min(limits, default=MAX_TRANSITION)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Derive the Grade 1 views from the installed kit")
    parser.add_argument("--out", default="build/grade")
    parser.add_argument("--lib", action="append", help="a slow-corner Liberty in place of the kit's list (repeatable)")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--factor", type=float, default=AGING)
    parser.add_argument("--check", action="store_true", help="compare the aged views already in --out with the kit, derive nothing")
    args = parser.parse_args(argv)

    try:
        sources = [Path(path) for path in args.lib] if args.lib else [kit_library(name) for name in LIBRARIES]
        out = Path(args.out)
        if not args.check:
            out.mkdir(parents=True, exist_ok=True)

        written, kit_texts = [], []
        for source in sources:
            if not source.is_file():
                raise GradeError(f"{source}: no such Liberty file")
            if SLOW not in source.name:
                raise GradeError(f"{source.name}: not a {SLOW} Liberty")
            kit_text = source.read_text()
            kit_texts.append(kit_text)
            arcs = check_arcs(kit_text, source.name)
            target = out / source.name.replace(SLOW, AGED)
            aged_text = target.read_text() if args.check else age(kit_text, args.factor)
            tally = check_tightened(kit_text, aged_text, source.name)
            if not args.check:
                target.write_text(aged_text)
            written.append(target)
            print(f"{target}: {tally.tables} tables over {arcs} arcs, delays and transitions times {AGING:g}, nothing looser than the kit")
            print(summary(tally))
        if args.check:
            return 0

        if kit_default_limit(kit_texts) < MAX_TRANSITION:
            raise GradeError(f"a kit library's default max_transition is below {MAX_TRANSITION} ns; the design-wide limit must follow it")
        rule = trunk_rule(expand(args.tech_lef).read_text() if "$" in args.tech_lef else Path(args.tech_lef).read_text())
        (out / "grade.tcl").write_text(fragment(written, rule))
        print(f"{out / 'grade.tcl'}: trunk rule " + ", ".join(f"{layer} {width:g}/{spacing:g} um" for layer, (width, spacing) in rule.items()))
    except (GradeError, OSError) as error:
        print(f"derive_grade: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
