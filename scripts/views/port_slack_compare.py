#!/usr/bin/env python3
"""Compare the port slacks of two sets of hand-off views.

Each views work folder holds port_slack_MODE_CORNER.tsv, one line a port with
its worst setup and hold slack (ps) under the project's constraints, as the
views' timing sessions wrote them. The script prints, for each mode and
corner, how many port slacks moved by more than the threshold and the eight
largest moves. A clock port's slack is the worst of the paths from or to its
registers, and an unconnected port's is a fixed figure on both sides. A port
or a file present on one side only, or a line that does not parse, is an
error.
"""
import argparse
import sys
from pathlib import Path


def read_table(path):
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"port slack compare: {path}:{number}: expected three fields, got {line!r}")
        try:
            table[fields[0]] = (float(fields[1]), float(fields[2]))
        except ValueError:
            sys.exit(f"port slack compare: {path}:{number}: unparsed slack in {line!r}")
    if not table:
        sys.exit(f"port slack compare: {path} is empty")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", type=Path, required=True, help="views work folder of the earlier views")
    parser.add_argument("--after", type=Path, required=True, help="views work folder of the later views")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--threshold", type=float, default=5.0, help="ps of change to list a port")
    args = parser.parse_args()
    for mode in args.modes:
        for corner in args.corners:
            name = f"port_slack_{mode}_{corner}.tsv"
            before = read_table(args.before / name)
            after = read_table(args.after / name)
            if set(before) != set(after):
                only = sorted(set(before) ^ set(after))
                sys.exit(f"port slack compare: {name}: ports on one side only: {' '.join(only[:10])}")
            moved = []
            for port in sorted(before):
                for kind, index in (("setup", 0), ("hold", 1)):
                    delta = after[port][index] - before[port][index]
                    if abs(delta) > args.threshold:
                        moved.append((abs(delta), port, kind, before[port][index], after[port][index]))
            print(f"{mode} {corner}: {len(before)} ports, {len(moved)} slacks moved by more than "
                  f"{args.threshold:g} ps, the largest moves:")
            for _, port, kind, old, new in sorted(moved, reverse=True)[:8]:
                print(f"  {port} {kind} {old:.1f} -> {new:.1f} ps")


if __name__ == "__main__":
    main()
