#!/usr/bin/env python3
"""Scan link hold correlation"""

import argparse
import csv
import sys

BINS = [(None, 10), (10, 15), (15, 19), (19, 22), (22, 25), (25, 30), (30, 40), (40, None)]
MARGINS = [0, 5, 8, 10, 12, 15, 20]
SOURCES = ["same leaf", "other leaf", "other"]


def read(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"link hold compare: cannot read {path}: {error}")
    if not rows or "slack_ps" not in rows[0]:
        sys.exit(f"link hold compare: {path} holds no link rows")
    return {row["flop"]: row for row in rows}


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def table(header, rows):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()


def label(low, high):
    if low is None:
        return f"under {high}"
    if high is None:
        return f"{low} and more"
    return f"{low} to {high}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True, help="links on the placement estimate")
    parser.add_argument("--spef", required=True, help="the same links on sign-off's extraction")
    parser.add_argument("--bare", help="the links on the estimate with their hold buffers taken off")
    arguments = parser.parse_args()

    estimate = read(arguments.estimate)
    extracted = read(arguments.spef)
    if set(estimate) != set(extracted):
        sys.exit("link hold compare: the two files hold different links")
    print(f"link hold compare: {len(estimate)} links", file=sys.stderr)

    # Loss from the estimate to sign-off, by estimated slack and by source
    rows = []
    for source in SOURCES + ["all"]:
        for low, high in BINS:
            losses = []
            for flop, row in estimate.items():
                slack = float(row["slack_ps"])
                if source != "all" and row["source"] != source:
                    continue
                if (low is not None and slack < low) or (high is not None and slack >= high):
                    continue
                losses.append(float(extracted[flop]["slack_ps"]) - slack)
            if losses:
                rows.append([source, label(low, high), f"{len(losses):,}", f"{percentile(losses, 0.5):.2f}",
                             f"{percentile(losses, 0.01):.2f}", f"{min(losses):.2f}"])
    table(["Source", "Estimated slack (ps)", "Links", "Median change (ps)", "1st percentile (ps)", "Worst (ps)"], rows)

    # Bare links under each margin, by source
    if arguments.bare:
        bare = read(arguments.bare)
        rows = []
        for margin in MARGINS:
            counts = [sum(1 for row in bare.values() if row["source"] == source and float(row["slack_ps"]) < margin)
                      for source in SOURCES]
            total = sum(counts)
            rows.append([f"{margin}", *[f"{count:,}" for count in counts], f"{total:,}",
                         f"{100.0 * total / len(bare):.1f}%"])
        table(["Margin (ps)", *[source.capitalize() for source in SOURCES], "All", "Share"], rows)
        totals = [sum(1 for row in bare.values() if row["source"] == source) for source in SOURCES]
        print("Links by source: " + ", ".join(f"{source} {count:,}" for source, count in zip(SOURCES, totals)) + ".")


if __name__ == "__main__":
    main()
