#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing  # noqa: E402
from flat_timing import CheckError, SHOWN  # noqa: E402

SLEW_LIMIT_NS = 0.35


def judge(manifest, limit):
    rows = []
    problems = []
    instances = manifest["instances"]
    for result in manifest["sessions"]:
        where = f"{result['mode']} {result['corner']}"
        records, found = flat_timing.load_session(result, manifest)
        problems += [f"{where}: {problem}" for problem in found]
        try:
            pins = flat_timing.session_rows(result, "clock_pins.tsv", 4, records.get("clock_pins"))
        except CheckError as error:
            problems.append(f"{where}: {error}")
            continue
        if not pins:
            problems.append(f"{where}: no pin on a clock network")
            continue
        slews = [(pin, cell, max(float(rise), float(fall))) for pin, cell, rise, fall in pins]
        reached = {flat_timing.by_instance(pin, instances) for pin, _, _ in slews}
        for instance in instances:
            if instance not in reached:
                problems.append(f"{where}: no clock network pin inside {instance}")
        over = sorted((item for item in slews if item[2] > limit), key=lambda item: -item[2])
        worst = max(slews, key=lambda item: item[2])
        try:
            registers = {row[0] for row in flat_timing.session_rows(result, "sinks.tsv", 6, records.get("sinks"))}
        except CheckError as error:
            problems.append(f"{where}: {error}")
            registers = set()
        sinks = [item for item in slews if item[0] in registers]
        worst_sink = max(sinks, key=lambda item: item[2]) if sinks else None
        rows.append([result["mode"], result["corner"], len(slews), f"{worst[2]:.3f}", worst[0],
                     f"{worst_sink[2]:.3f}" if worst_sink else "-", len(over)])
        if over:
            problems.append(f"{where}: {len(over)} clock pins over {limit} ns, worst: "
                            + ", ".join(f"{pin} ({cell}) {slew:.3f}" for pin, cell, slew in over[:SHOWN]))
    print(flat_timing.table(["mode", "corner", "pins", "worst ns", "at", "worst sink ns", "over"], rows))
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="slew at every pin of the clock networks, flat")
    flat_timing.add_input_arguments(parser)
    parser.add_argument("--limit", type=float, default=SLEW_LIMIT_NS, help="ns")
    args = parser.parse_args(argv)
    try:
        problems = judge(flat_timing.run_all(args), args.limit)
    except CheckError as error:
        problems = [str(error)]
    return flat_timing.verdict("CLOCK SLEW", problems)


if __name__ == "__main__":
    sys.exit(main())
