#!/usr/bin/env python3
import argparse
import re
import sys

KINDS = ("min_clock_tree_path", "max_clock_tree_path")


def fail(message):
    sys.exit(f"remove_clock_tree_paths: {message}")


def remove(lines):
    out = []
    removed = []
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        opened = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if opened:
            pin = opened.group(1)
        if not re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            out.append(line)
            index += 1
            continue

        # Whole timing group
        group = [line]
        depth = line.count("{") - line.count("}")
        while depth > 0:
            index += 1
            if index == len(lines):
                fail(f"timing group of pin {pin} is not closed")
            group.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
        kinds = re.findall(r"^\s*timing_type\s*:\s*(\w+)\s*;", "".join(group), re.M)
        if any(kind in KINDS for kind in kinds):
            if len(kinds) != 1:
                fail(f"timing group of pin {pin} has timing types {kinds}")
            removed.append(f"{pin} {kinds[0]}")
        else:
            out.extend(group)
        index += 1
    return out, removed


def main():
    parser = argparse.ArgumentParser(description="Liberty view without clock tree path timing groups")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    out, removed = remove(lines)
    left = [line.strip() for line in out if any(kind in line for kind in KINDS)]
    if left:
        fail(f"{args.source}: clock tree path text outside a timing group: {left[:2]}")
    if sum(line.count("{") - line.count("}") for line in out) != 0:
        fail(f"{args.source}: unbalanced braces")
    with open(args.target, "w") as handle:
        handle.writelines(out)
    print(f"remove_clock_tree_paths: {args.target}: {len(removed)} groups removed"
          f" ({', '.join(removed) or 'none found'})")


if __name__ == "__main__":
    main()
