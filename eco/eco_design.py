#!/usr/bin/env python3
"""Design description of a patched copy, with paths from the project's root."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="patched copy, relative to the project's root")
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="another period and target for a clock, for a speed grade")
    parser.add_argument("--sdc", help="the speed grade's functional constraints")
    args = parser.parse_args()

    with open(os.path.join(args.copy, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(args.copy, path)

    # Point every file at the copy
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    bench["data"] = [moved(path) for path in bench.get("data", [])]
    cases = moved("tests/cases") + "/"
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    design["model"] = moved(design["model"])

    # Set a speed grade's clocks and constraints
    for setting in args.clock:
        port, period = setting.split("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            raise SystemExit(f"eco: no clock {port} in the design file")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    if args.sdc:
        design["flow"]["sdc"] = [args.sdc]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco: wrote {args.output} for the copy in {args.copy}")


if __name__ == "__main__":
    main()
