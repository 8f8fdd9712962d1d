#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
CORNERS = ("slow_1p08V_125C", "aged_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")

# Clocks clk and ring_clk have no common period. Every path between them is bounded by
# set_max_delay -ignore_clock_latency and has no hold check, so the warning costs nothing.
KNOWN_MESSAGES = (
    re.compile(r"Warning 1010: No common period was found between clocks \S+ and \S+\.$"),
)
SHOWN = 5


class CheckError(Exception):
    pass


# ARGUMENTS
def add_input_arguments(parser):
    parser.add_argument("--top-netlist", help="the top's final netlist")
    parser.add_argument("--block-netlist", help="the partition's final netlist")
    parser.add_argument("--top", default="lrp_top")
    parser.add_argument("--block", default="lrp_rx")
    parser.add_argument("--instances", default="u_rx0,u_rx1,u_rx2,u_rx3")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=PATH")
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=PATH")
    parser.add_argument("--block-spef", action="append", default=[], metavar="CORNER=PATH")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=PATH",
                        help="read from the project's root, in the order given")
    parser.add_argument("--corner", action="append", default=[],
                        help="corners to time (default: " + " ".join(CORNERS) + ")")
    parser.add_argument("--sessions", help="judge the sessions that an earlier run wrote to this folder")
    parser.add_argument("--out", default="build/hier_checks/flat")
    parser.add_argument("--tool", default="sta", help="the OpenSTA binary")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for one session")


def pairs(entries, what):
    found = {}
    for entry in entries:
        key, sep, value = entry.partition("=")
        if not sep or not key or not value:
            raise CheckError(f"{what} {entry!r} is not KEY=PATH")
        found.setdefault(key, []).append(value)
    return found


def inputs_from(args):
    """The sessions to run, with every input file checked before any tool starts."""
    if not args.top_netlist or not args.block_netlist:
        raise CheckError("both --top-netlist and --block-netlist are needed")
    corners = args.corner or list(CORNERS)
    libs = pairs(args.lib, "--lib")
    top_spef = pairs(args.top_spef, "--top-spef")
    block_spef = pairs(args.block_spef, "--block-spef")
    sdc = pairs(args.sdc, "--sdc")
    instances = [name for name in args.instances.split(",") if name]
    if not sdc:
        raise CheckError("no mode given (--sdc MODE=PATH)")
    if not instances:
        raise CheckError("no partition instance given")

    problems = []
    for corner in corners:
        for table, what in ((libs, "--lib"), (top_spef, "--top-spef"), (block_spef, "--block-spef")):
            if corner not in table:
                problems.append(f"corner {corner} has no {what}")
        for table, what in ((top_spef, "--top-spef"), (block_spef, "--block-spef")):
            if len(table.get(corner, [])) > 1:
                problems.append(f"corner {corner} has more than one {what}")
    for table in (libs, top_spef, block_spef):
        for corner in table:
            if corner not in corners:
                problems.append(f"{corner} is given files but is not among the corners {corners}")
    files = [args.top_netlist, args.block_netlist]
    files += [path for table in (libs, top_spef, block_spef) for paths in table.values() for path in paths]
    for path in files:
        if not Path(path).is_file():
            problems.append(f"missing file {path}")
    for paths in sdc.values():
        for path in paths:
            if not (PROJECT / path).is_file():
                problems.append(f"missing SDC {path} (read from {PROJECT})")
    if problems:
        raise CheckError("; ".join(problems))

    sessions = []
    for mode, files in sdc.items():
        for corner in corners:
            sessions.append({
                "mode": mode,
                "corner": corner,
                "env": {
                    "FLAT_MODE": mode,
                    "FLAT_CORNER": corner,
                    "FLAT_LIBS": " ".join(str(Path(path).resolve()) for path in libs[corner]),
                    "FLAT_TOP_NETLIST": str(Path(args.top_netlist).resolve()),
                    "FLAT_BLOCK_NETLIST": str(Path(args.block_netlist).resolve()),
                    "FLAT_TOP": args.top,
                    "FLAT_INSTANCES": " ".join(instances),
                    "FLAT_TOP_SPEF": str(Path(top_spef[corner][0]).resolve()),
                    "FLAT_BLOCK_SPEF": str(Path(block_spef[corner][0]).resolve()),
                    "FLAT_SDC": " ".join(files),
                    "FLAT_ROOT": str(PROJECT),
                },
            })
    return {"block": args.block, "instances": instances, "sessions": sessions}


# SESSIONS
def tool_command(tool, threads):
    path = shutil.which(tool)
    if path is None:
        raise CheckError(f"tool {tool} not found")
    return [path, "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(SCRIPT)]


def run_session(session, command, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    env = dict(os.environ, FLAT_OUT=str(folder.resolve()), **session["env"])
    log = folder / "session.log"
    start = time.monotonic()
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, env=env,
                                   cwd=folder, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = "timeout"
    return {"mode": session["mode"], "corner": session["corner"], "status": status,
            "seconds": round(time.monotonic() - start, 1), "folder": str(folder.resolve())}


def run_all(args):
    """Runs one session per mode and corner, in turn, and writes the manifest."""
    if args.sessions:
        given = [args.top_netlist, args.block_netlist, args.lib, args.top_spef, args.block_spef, args.sdc]
        if any(given):
            raise CheckError("--sessions judges earlier sessions as they were run, so it takes no inputs")
        return read_manifest(Path(args.sessions))
    # A manifest left from an earlier run would let the other checks judge old sessions.
    out = Path(args.out)
    (out / "manifest.json").unlink(missing_ok=True)
    inputs = inputs_from(args)
    command = tool_command(args.tool, args.threads)
    out.mkdir(parents=True, exist_ok=True)
    manifest = {"block": inputs["block"], "instances": inputs["instances"], "command": command,
                "inputs": [session["env"] for session in inputs["sessions"]], "sessions": []}
    for session in inputs["sessions"]:
        folder = out / session["mode"] / session["corner"]
        result = run_session(session, command, folder, args.timeout)
        print(f"session {result['mode']} {result['corner']}: status {result['status']}, "
              f"{result['seconds']} s", flush=True)
        manifest["sessions"].append(result)
    (out / "manifest.json").write_text(json.dumps(manifest, indent=1))
    return manifest


def read_manifest(folder):
    path = folder / "manifest.json"
    if not path.is_file():
        raise CheckError(f"no sessions at {folder} (missing {path})")
    manifest = json.loads(path.read_text())
    if not manifest.get("sessions"):
        raise CheckError(f"{path} lists no session")
    return manifest


# PARSING
def parse_log(text, block, instances):
    """Records of the session and the problems that keep any check from judging it."""
    records = {"unresolved": [], "instances": {}, "unannotated": [], "unknown_drivers": [],
               "annotation_sections": [], "messages": [], "unparsed": []}
    for line in text.splitlines():
        if not line.strip():
            continue
        if not line.startswith("FLAT "):
            if any(pattern.match(line) for pattern in KNOWN_MESSAGES):
                records["messages"].append(line)
            else:
                records["unparsed"].append(line)
            continue
        fields = line[5:].split("\t")
        key, values = fields[0], fields[1:]
        try:
            if key == "begin":
                records["begin"] = values
            elif key == "leaves":
                records["leaves"] = (int(values[0]), int(values[1]))
            elif key == "unresolved":
                records["unresolved"].append(f"{values[0]} ({values[1]})")
            elif key == "instance":
                records["instances"][values[0]] = (values[1], int(values[2]))
            elif key == "unannotated":
                records["unannotated"].append(f"{values[1]} ({values[0]})")
            elif key == "annotation_section":
                records["annotation_sections"].append(values[0])
            elif key == "annotation_line":
                records["unparsed"].append("annotation report: " + values[0])
            elif key == "unknown_driver":
                records["unknown_drivers"].append(values[0])
            elif key == "annotation":
                records["annotation"] = (int(values[0]), int(values[1]))
            elif key == "clocks":
                records["clocks"] = values
            elif key in ("setup", "hold"):
                if values == ["none"]:
                    records[key] = None
                else:
                    records[key] = {"slack": float(values[0]), "violators": int(values[1]),
                                    "start": values[2], "end": values[3]}
            elif key in ("sinks", "clock_pins"):
                records[key] = int(values[0])
            elif key == "end":
                records["end"] = True
            else:
                records["unparsed"].append(line)
        except (IndexError, ValueError):
            records["unparsed"].append(line)

    problems = []
    if records["unparsed"]:
        problems.append(f"{len(records['unparsed'])} unexpected tool output lines, first: "
                        + " | ".join(records["unparsed"][:SHOWN]))
    if not records.get("end"):
        problems.append("the session did not finish its script")
    leaves = records.get("leaves")
    if leaves is None:
        problems.append("no link summary")
    elif leaves[1] or records["unresolved"]:
        problems.append(f"{leaves[1]} instances without a Liberty cell, first: "
                        + ", ".join(records["unresolved"][:SHOWN]))
    for instance in instances:
        found = records["instances"].get(instance)
        if found is None:
            if leaves is not None:
                problems.append(f"no link record for {instance}")
        elif found[0] != block or found[1] == 0:
            problems.append(f"{instance} is linked as {found[0]} with {found[1]} cells, not as {block}")
    annotation = records.get("annotation")
    if annotation is None:
        if leaves is not None:
            problems.append("no parasitic annotation summary")
    elif records["annotation_sections"] != ["missing", "partial"]:
        problems.append(f"the annotation report has sections {records['annotation_sections']}")
    elif annotation != (0, 0) or records["unannotated"] or records["unknown_drivers"]:
        problems.append(f"{annotation[0]} loaded drivers without parasitics and {annotation[1]} partly "
                        f"annotated, first: " + ", ".join((records["unannotated"]
                                                           + records["unknown_drivers"])[:SHOWN]))
    return records, problems


def read_table(path, columns):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != columns:
            raise CheckError(f"{path}:{number} has {len(fields)} fields, not {columns}")
        rows.append(fields)
    return rows


def load_session(result, manifest):
    """The session's records and its can't-run problems, shared by every check."""
    folder = Path(result["folder"])
    problems = []
    if result["status"] == "timeout":
        problems.append("the session timed out")
    elif result["status"] != 0:
        problems.append(f"the tool exited with status {result['status']}")
    log = folder / "session.log"
    if not log.is_file():
        return {}, problems + [f"missing {log}"]
    records, found = parse_log(log.read_text(errors="replace"), manifest["block"], manifest["instances"])
    if records.get("begin") != [result["mode"], result["corner"]]:
        found.append(f"the log is of {records.get('begin')}, not {result['mode']} {result['corner']}")
    return records, problems + found


def session_rows(result, name, columns, count):
    path = Path(result["folder"]) / name
    if count is None:
        raise CheckError(f"no count of {name} in the log")
    if not path.is_file():
        raise CheckError(f"missing {path}")
    rows = read_table(path, columns)
    if len(rows) != count:
        raise CheckError(f"{path} has {len(rows)} rows, the log counted {count}")
    return rows


def by_instance(name, instances):
    # A pin of the partition instance itself (u_rx0/clk on a black box) is not inside it.
    parts = name.split("/")
    return parts[0] if len(parts) > 2 and parts[0] in instances else "top"


def sink_groups(rows):
    """Register and SRAM clock pins: a latency per clock, and the pins that can't be judged."""
    clocked = {}
    unjudged = []
    for pin, cell, clocks, edge, early, late in rows:
        if not clocks:
            unjudged.append(f"{pin} has no clock")
        elif "," in clocks:
            unjudged.append(f"{pin} has clocks {clocks}")
        elif not edge or early == "-":
            unjudged.append(f"{pin} ({cell}) has no active edge")
        else:
            clocked.setdefault(clocks, []).append((pin, cell, (float(early) + float(late)) / 2))
    return clocked, unjudged


# OUTPUT
def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    return "\n".join(lines)


def verdict(name, problems):
    for problem in problems:
        print(f"  {problem}")
    print(f"{name} {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def figure(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


# FLAT TIMING
def judge(manifest, min_slack=0.0):
    rows = []
    problems = []
    worst = []
    for result in manifest["sessions"]:
        where = f"{result['mode']} {result['corner']}"
        records, found = load_session(result, manifest)
        problems += [f"{where}: {problem}" for problem in found]
        for side in ("setup", "hold"):
            figures = records.get(side)
            if figures is None:
                problems.append(f"{where}: no constrained {side} path")
            elif figures["slack"] < min_slack:
                problems.append(f"{where}: {side} slack {figures['slack']:.3f} ns under {min_slack} ns, "
                                f"{figures['violators']} endpoints negative")
            if figures is not None:
                worst.append(f"{where} {side} {figures['slack']:.3f} ns: {figures['start']} -> {figures['end']}")
        # A register without a clock leaves its paths untimed.
        try:
            sinks = session_rows(result, "sinks.tsv", 6, records.get("sinks")) if records.get("end") else []
            unjudged = sink_groups(sinks)[1]
            if unjudged:
                problems.append(f"{where}: {len(unjudged)} register clock pins are not timed, first: "
                                + "; ".join(unjudged[:SHOWN]))
        except CheckError as error:
            problems.append(f"{where}: {error}")
        setup, hold = records.get("setup"), records.get("hold")
        rows.append([result["mode"], result["corner"],
                     figure(setup and setup["slack"]), setup["violators"] if setup else "-",
                     figure(hold and hold["slack"]), hold["violators"] if hold else "-",
                     f"{result['seconds']:.0f}"])
    print(table(["mode", "corner", "setup ns", "failing", "hold ns", "failing", "session s"], rows))
    for line in worst:
        print(f"  worst {line}")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="setup and hold of the top with its partitions linked flat")
    add_input_arguments(parser)
    parser.add_argument("--min-slack", type=float, default=0.0, help="ns, for setup and hold")
    args = parser.parse_args(argv)
    try:
        problems = judge(run_all(args), args.min_slack)
    except CheckError as error:
        problems = [str(error)]
    return verdict("FLAT TIMING", problems)


if __name__ == "__main__":
    sys.exit(main())
