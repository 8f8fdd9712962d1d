#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing  # noqa: E402
from flat_timing import CheckError, SHOWN  # noqa: E402

SKEW_LIMIT_NS = 0.7


def judge(manifest, limit):
    rows = []
    problems = []
    extremes = []
    instances = manifest["instances"]
    for result in manifest["sessions"]:
        where = f"{result['mode']} {result['corner']}"
        records, found = flat_timing.load_session(result, manifest)
        problems += [f"{where}: {problem}" for problem in found]
        try:
            sinks = flat_timing.session_rows(result, "sinks.tsv", 6, records.get("sinks"))
        except CheckError as error:
            problems.append(f"{where}: {error}")
            continue
        clocked, unjudged = flat_timing.sink_groups(sinks)
        if unjudged:
            problems.append(f"{where}: {len(unjudged)} register clock pins can't be judged, first: "
                            + "; ".join(unjudged[:SHOWN]))
        if not clocked:
            problems.append(f"{where}: no register or SRAM clock pin is reached by a clock")
        reached = {flat_timing.by_instance(pin, instances) for pins in clocked.values() for pin, _, _ in pins}
        for instance in instances:
            if instance not in reached:
                problems.append(f"{where}: no clocked register inside {instance}")
        for clock, pins in sorted(clocked.items()):
            latest = max(pins, key=lambda item: item[2])
            earliest = min(pins, key=lambda item: item[2])
            spread = latest[2] - earliest[2]
            rows.append([result["mode"], result["corner"], clock, len(pins),
                         f"{latest[2]:.3f}", f"{earliest[2]:.3f}", f"{spread:.3f}"])
            extremes.append(f"{where} {clock}: latest {latest[0]} ({latest[1]}), "
                            f"earliest {earliest[0]} ({earliest[1]})")
            if spread > limit:
                problems.append(f"{where}: {clock} skew {spread:.3f} ns over {limit} ns")
    print(flat_timing.table(["mode", "corner", "clock", "sinks", "max ns", "min ns", "skew ns"], rows))
    for line in extremes:
        print(f"  {line}")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="clock skew over every register and SRAM of the flat design")
    flat_timing.add_input_arguments(parser)
    parser.add_argument("--limit", type=float, default=SKEW_LIMIT_NS, help="ns")
    args = parser.parse_args(argv)
    try:
        problems = judge(flat_timing.run_all(args), args.limit)
    except CheckError as error:
        problems = [str(error)]
    return flat_timing.verdict("HIERARCHY SKEW", problems)


if __name__ == "__main__":
    sys.exit(main())
