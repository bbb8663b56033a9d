#!/usr/bin/env python3
"""Views: parasitics from the sign-off extraction."""

import argparse
import hashlib
import json
import os
import shutil
import sys


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--frozen-start", help="an ECO's start database, which its run also reads")
    arguments = parser.parse_args()

    # Check that the sign-off run read this database
    report_path = os.path.join(arguments.signoff, "report.json")
    if not os.path.exists(report_path):
        print(f"views: FAIL no sign-off report {report_path}")
        return 1
    with open(report_path) as handle:
        inputs = json.load(handle).get("inputs", {})
    digest = sha256(arguments.odb)
    start = os.path.abspath(arguments.frozen_start) if arguments.frozen_start else None
    read = [path for path in inputs if path.endswith("6_final.odb") and os.path.abspath(path) != start]
    if not read or any(inputs[path] != digest for path in read):
        print(f"views: FAIL the sign-off run in {arguments.signoff} read another database than {arguments.odb}: {read}")
        return 1

    # Copy each corner's extraction
    for corner in arguments.corners:
        source = os.path.join(arguments.signoff, "parasitics", f"{corner}.spef")
        if not os.path.exists(source) or os.path.getsize(source) == 0:
            print(f"views: FAIL no sign-off parasitics {source}")
            return 1
        with open(source) as handle:
            header = [handle.readline() for _ in range(4)]
        if not any(line.startswith('*DESIGN "daroca_isp"') for line in header):
            print(f"views: FAIL {source} is not the extraction of daroca_isp")
            return 1
        target = os.path.join(arguments.output, f"daroca_isp_{corner}.spef")
        shutil.copyfile(source, target)
        print(f"views: {target} from the sign-off extraction")
    return 0


if __name__ == "__main__":
    sys.exit(main())
