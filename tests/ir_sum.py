import argparse
import csv
import fnmatch
import json
import os
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
RAN = ("pass", "fail", "open")
DROP = re.compile(r"^\s*([0-9.eE+-]+)\s*%.*?,\s*([0-9.eE+-]+)\s*mV")


class Broken(Exception):
    pass


def report_path(path):
    return os.path.join(path, "report.json") if os.path.isdir(path) else path


def level_drops(path):
    """Worst drop of each rail from a sign-off report, as {rail: (percent, millivolts)}."""
    path = report_path(path)
    if not os.path.isfile(path):
        raise Broken(f"{path}: no report")
    try:
        report = json.load(open(path))
    except ValueError as error:
        raise Broken(f"{path}: unreadable ({error})")
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        raise Broken(f"{path}: the ir check did not run")
    if check.get("status") not in RAN:
        raise Broken(f"{path}: the ir check did not run (status {check.get('status')})")
    if "ir_drop_pct" not in report.get("figures", {}):
        raise Broken(f"{path}: no ir_drop_pct figure")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if match is None:
            raise Broken(f"{path}: unparsed item {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = (float(match.group(1)), float(match.group(2)))
    for rail in RAILS:
        if rail not in drops:
            raise Broken(f"{path}: no drop/{rail} item in the ir check")
    return report, drops


def supply_volts(ir_dir):
    log = os.path.join(ir_dir, "VDD.log")
    if os.path.isfile(log):
        match = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", open(log).read())
        if match and float(match.group(1)) > 0:
            return float(match.group(1))
    raise Broken(f"{log}: no supply voltage")


def drops_at_pins(ir_dir, pattern, supply):
    """Rail to (millivolts, instance, x, y) at the partitions' worst supply pin, or None."""
    found = {}
    for rail in RAILS:
        path = os.path.join(ir_dir, f"{rail}.voltage.csv")
        worst = None
        with open(path) as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header is None or header[:1] != ["Instance"] or header[-1] != "Voltage":
                raise Broken(f"{path}: unexpected header {header}")
            for row in rows:
                if len(row) != len(header):
                    raise Broken(f"{path}: unparsed line {row}")
                if not fnmatch.fnmatchcase(row[0], pattern):
                    continue
                volts = float(row[-1])
                drop = (supply - volts if rail == "VDD" else volts) * 1000.0
                if worst is None or drop > worst[0]:
                    worst = (drop, row[0], row[3], row[4])
        if worst is None:
            return None
        found[rail] = worst
    return found


def main():
    parser = argparse.ArgumentParser(description="IR drop of a partition and of the top, summed per rail")
    parser.add_argument("--partition", required=True, help="partition sign-off directory or its report.json")
    parser.add_argument("--top", required=True, help="top sign-off directory or its report.json")
    parser.add_argument("--instances", default="u_rx*", help="partition instances at the top")
    parser.add_argument("--report", help="file for a copy of the output")
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        partition, partition_drops = level_drops(args.partition)
        top, top_drops = level_drops(args.top)
        if partition.get("top") == top.get("top"):
            raise Broken(f"both reports are of {top.get('top')}")
        ir_dir = os.path.join(os.path.dirname(report_path(args.top)), "ir")
        at_pins = None
        if all(os.path.isfile(os.path.join(ir_dir, f"{rail}.voltage.csv")) for rail in RAILS):
            supply = supply_volts(ir_dir)
            at_pins = drops_at_pins(ir_dir, args.instances, supply)

        # PER RAIL
        lines.append(f"partition {partition.get('top')} ({report_path(args.partition)}), "
                     f"ir check {partition['checks']['ir']['status']}")
        lines.append(f"top {top.get('top')} ({report_path(args.top)}), ir check {top['checks']['ir']['status']}")
        if at_pins:
            lines.append(f"top figure: drop at the supply pins of {args.instances}, from {ir_dir}, "
                         f"supply {supply:g} V")
        else:
            lines.append(f"top figure: the top's worst drop, because {ir_dir} gives no voltage "
                         f"at the pins of {args.instances}")
        lines.append("")
        lines.append(f"{'rail':<5} {'partition %':>12} {'top %':>8} {'sum %':>8} {'limit %':>8}  where at the top")
        for rail in RAILS:
            own = partition_drops[rail][0]
            if at_pins:
                millivolts, instance, x, y = at_pins[rail]
                upper = millivolts / (supply * 1000.0) * 100.0
                where = f"{instance} ({x}, {y})"
            else:
                upper = top_drops[rail][0]
                where = "worst anywhere"
            total = own + upper
            over = total > LIMIT_PCT
            failed |= over
            lines.append(f"{rail:<5} {own:>12.4f} {upper:>8.4f} {total:>8.4f} {LIMIT_PCT:>8.1f}  "
                         f"{where}{'  OVER' if over else ''}")
    except (Broken, OSError, ValueError) as error:
        lines.append(f"ERROR: {error}")
        failed = True
    lines.append(f"IR SUM {'FAIL' if failed else 'PASS'}")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
