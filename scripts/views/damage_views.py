#!/usr/bin/env python3
"""Views check: a damaged copy of the views, which the check must fail."""

import argparse
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin", required=True, help="LEF pin to take out")
    parser.add_argument("--arcs", required=True, help="MODE_CORNER:PORT whose Liberty arcs to take out")
    arguments = parser.parse_args()

    # Link every view, since only two are changed
    shutil.rmtree(arguments.output, ignore_errors=True)
    os.makedirs(arguments.output)
    for name in sorted(os.listdir(arguments.views)):
        os.symlink(os.path.abspath(os.path.join(arguments.views, name)), os.path.join(arguments.output, name))

    # Take the pin out of the abstract
    lef_name = "daroca_isp.lef"
    with open(os.path.join(arguments.views, lef_name)) as handle:
        text = handle.read()
    pin = re.escape(arguments.pin)
    text, count = re.subn(rf"\n  PIN {pin}\n.*?\n  END {pin}\n", "\n", text, flags=re.S)
    if count != 1:
        print(f"views: no pin {arguments.pin} in {lef_name}")
        return 1
    os.remove(os.path.join(arguments.output, lef_name))
    with open(os.path.join(arguments.output, lef_name), "w") as handle:
        handle.write(text)

    # Take the port's timing groups out of the model
    view, port = arguments.arcs.split(":")
    lib_name = f"daroca_isp_{view}.lib"
    with open(os.path.join(arguments.views, lib_name)) as handle:
        lines = handle.read().split("\n")
    kept = []
    inside_pin = False
    skipping = 0
    removed = 0
    for line in lines:
        if re.match(rf'\s*pin\("{re.escape(port)}"\)\s*\{{', line):
            inside_pin = True
        elif inside_pin and re.match(r"\s*pin\(", line):
            inside_pin = False
        if inside_pin and not skipping and re.match(r"\s*timing\(\)\s*\{", line):
            skipping = 1
            removed += 1
            continue
        if skipping:
            skipping += line.count("{") - line.count("}")
            continue
        kept.append(line)
    if not removed:
        print(f"views: no timing group of {port} in {lib_name}")
        return 1
    os.remove(os.path.join(arguments.output, lib_name))
    with open(os.path.join(arguments.output, lib_name), "w") as handle:
        handle.write("\n".join(kept))
    print(f"views: copy in {arguments.output} without the LEF pin {arguments.pin} and {removed} timing groups of {port} in {lib_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
