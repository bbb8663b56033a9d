#!/usr/bin/env python3
"""Worst timing paths of a sign-off path report"""

import argparse
import re
import sys

SRAM_CELLS = ("fakeram7_2048x39", "fakeram7_256x32", "fakeregfile_128x64")
GATE_ENABLE_PINS = ("ENA", "EN", "E", "SE")

# Call a path wire limited when one stage after the launch point takes more than
# 40 % of the data arrival time or a pin after it sees a slew above 100 ps. The
# arrival time includes the launch clock latency and input delay as printed.
WIRE_STAGE_SHARE = 0.40
WIRE_SLEW = 0.100

# Allow for the 4-digit rounding of every printed time and delay
ROUNDING = 0.0002

KNOWN_COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time", "Description")

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PIN_ROW = re.compile(r"^(\S+) \(([^()]+)\)$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
ARRIVAL_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+data arrival time$")
REQUIRED_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+data required time$")
PATH_DELAY_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(max_delay|min_delay)$")
PREAMBLE_LINE = re.compile(r"^(\[(WARNING|INFO) .*)?$")


class ReportError(Exception):
    pass


def read_point(lines, index, label):
    match = re.match(rf"^{label}: (\S+)(?: \((.*)\))?$", lines[index])
    if not match:
        raise ReportError(f"expected '{label}:' but found '{lines[index]}'")
    name, description = match.group(1), match.group(2)
    index += 1
    if description is None and index < len(lines):
        continued = re.match(r"^\s+\((.*)\)$", lines[index])
        if continued:
            description = continued.group(1)
            index += 1
    return name, description, index


def read_header(line):
    columns = {match.group(): match.end() for match in re.finditer(r"\S+", line)}
    unknown = set(columns) - set(KNOWN_COLUMNS)
    if unknown:
        raise ReportError(f"unknown column {', '.join(sorted(unknown))} in '{line}'")
    for name in ("Delay", "Time", "Description"):
        if name not in columns:
            raise ReportError(f"column header without {name}: '{line}'")
    description_start = line.index("Description")
    return columns, description_start


def read_row(line, columns, description_start):
    time_end = columns["Time"]
    marker = line[time_end:description_start].strip()
    description = line[description_start:].strip()
    if marker not in ("", "^", "v") or not description:
        raise ReportError(f"unreadable path row '{line}'")
    row = {"description": description, "pin": None, "cell": None}
    ends = {end: name for name, end in columns.items() if name != "Description"}
    for match in re.finditer(r"\S+", line[:time_end]):
        name = ends.get(match.end())
        if name is None or not NUMBER.match(match.group()):
            raise ReportError(f"value '{match.group()}' out of its column in '{line}'")
        row[name] = float(match.group())
    pin = PIN_ROW.match(description)
    if pin:
        row["pin"], row["cell"] = pin.group(1), pin.group(2)
    return row


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def clock_text(description):
    if description is None:
        return "unclocked"
    flop = re.match(r"^rising edge-triggered flip-flop clocked by (\S+)$", description)
    if flop:
        return flop.group(1)
    patterns = [
        (r"^falling edge-triggered flip-flop clocked by (\S+)$", "falling edge"),
        (r"^input port clocked by (\S+)$", "input port"),
        (r"^output port clocked by (\S+)$", "output port"),
        (r"^(?:positive|negative) level-sensitive latch clocked by (\S+)$", "latch"),
        (r"^removal check against \S+ clock (\S+)$", "removal check"),
        (r"^recovery check against \S+ clock (\S+)$", "recovery check"),
        (r"^\S+ clock gating-check end-point clocked by (\S+)$", "gating check"),
    ]
    for pattern, kind in patterns:
        match = re.match(pattern, description)
        if match:
            return f"{match.group(1)}, {kind}"
    return description


def parse_path(lines):
    startpoint, start_description, index = read_point(lines, 0, "Startpoint")
    endpoint, end_description, index = read_point(lines, index, "Endpoint")

    # Read the group and the path type
    fields = {}
    for label in ("Path Group", "Path Type"):
        match = re.match(rf"^{label}: (.+)$", lines[index]) if index < len(lines) else None
        if not match:
            raise ReportError(f"missing '{label}:' line")
        fields[label] = match.group(1)
        index += 1
    if fields["Path Type"] not in ("max", "min"):
        raise ReportError(f"unknown path type '{fields['Path Type']}'")

    # Find the column header
    while index < len(lines) and not lines[index].strip():
        index += 1
    if index + 1 >= len(lines) or not lines[index + 1].startswith("---"):
        raise ReportError("missing column header")
    columns, description_start = read_header(lines[index])
    index += 2

    # Read the data path rows up to the arrival time
    rows = []
    arrival = None
    while index < len(lines):
        match = ARRIVAL_LINE.match(lines[index])
        if match:
            arrival = float(match.group(1))
            index += 1
            break
        if not lines[index].strip():
            raise ReportError("blank line inside the data path")
        row = read_row(lines[index], columns, description_start)
        if row["cell"] != "net":
            rows.append(row)
        index += 1
    if arrival is None:
        raise ReportError("data path ends without a data arrival time")
    if any("Time" not in row or "Delay" not in row for row in rows):
        raise ReportError("data path row without a delay or time")

    # Check the running time against the delays
    for previous, row in zip(rows, rows[1:]):
        if abs(previous["Time"] + row["Delay"] - row["Time"]) > ROUNDING:
            raise ReportError(f"time {row['Time']:.4f} does not follow from the delays at '{row['description']}'")

    # Read the required time, path delay exception and slack
    required = slack = None
    path_delay = None
    gating_check = False
    while index < len(lines):
        line = lines[index]
        index += 1
        if REQUIRED_LINE.match(line):
            required = float(REQUIRED_LINE.match(line).group(1))
        elif PATH_DELAY_LINE.match(line):
            match = PATH_DELAY_LINE.match(line)
            path_delay = (match.group(3), float(match.group(1)))
        elif "clock gating" in line:
            gating_check = True
        elif SLACK_LINE.match(line):
            slack = float(SLACK_LINE.match(line).group(1))
            break
    if required is None or slack is None:
        raise ReportError("path ends without a required time and slack")
    if any(line.strip() for line in lines[index:]):
        raise ReportError(f"unexpected text after the slack: '{next(line for line in lines[index:] if line.strip())}'")
    expected = required - arrival if fields["Path Type"] == "max" else arrival - required
    if abs(expected - slack) > ROUNDING:
        raise ReportError(f"slack {slack:.4f} does not match the required and arrival times")

    # Locate the startpoint and endpoint rows
    pin_rows = [row for row in rows if row["pin"]]
    start = next((position for position, row in enumerate(pin_rows)
                  if row["pin"] == startpoint or instance_of(row["pin"]) == startpoint), None)
    if start is None:
        raise ReportError(f"startpoint {startpoint} not found in the data path")
    end_row = pin_rows[-1]
    if end_row["pin"] != endpoint and instance_of(end_row["pin"]) != endpoint:
        raise ReportError(f"data path does not end at the endpoint {endpoint}")
    if abs(end_row["Time"] - arrival) > ROUNDING:
        raise ReportError("endpoint time differs from the data arrival time")
    data_rows = pin_rows[start + 1:]

    # Split cell outputs from input pins, which carry no fanout or cap
    driver_columns = [name for name in ("Fanout", "Cap") if name in columns]
    stages, input_pins = [], []
    for row in data_rows[:-1]:
        if row["cell"] in ("in", "out"):
            continue
        if driver_columns and not any(name in row for name in driver_columns):
            input_pins.append(row)
        else:
            stages.append(row)

    cells = len({instance_of(row["pin"]) for row in stages} - {startpoint})
    largest = max(stages, key=lambda row: row["Delay"]) if stages else None
    net_delay = sum(row["Delay"] for row in input_pins + [end_row]) if input_pins else None
    path = {
        "group": fields["Path Group"],
        "type": fields["Path Type"],
        "startpoint": startpoint,
        "endpoint": endpoint,
        "launch": clock_text(start_description),
        "capture": clock_text(end_description),
        "slack": slack,
        "arrival": arrival,
        "cells": cells,
        "largest": largest,
        "net_delay": net_delay,
    }
    if path_delay:
        path["capture"] += f", {path_delay[0]} {path_delay[1] * 1000:.0f} ps"

    # Classify what limits the path
    gate_enable = (gating_check or "gating" in (end_description or "")
                   or (end_row["cell"].startswith("ICG") and end_row["pin"].rsplit("/", 1)[-1] in GATE_ENABLE_PINS))
    long_stage = any(row["Delay"] > WIRE_STAGE_SHARE * arrival for row in stages + [end_row])
    high_slew = any(row.get("Slew", 0.0) > WIRE_SLEW for row in data_rows)
    if largest and largest["cell"] in SRAM_CELLS:
        path["limit"] = "SRAM access"
    elif gate_enable:
        path["limit"] = "gate enable"
    elif long_stage or high_slew:
        path["limit"] = "wire"
    else:
        path["limit"] = "logic depth"
    return path


def read_paths(filename):
    with open(filename) as report:
        lines = report.read().splitlines()
    firsts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not firsts:
        raise ReportError("no timing path found")
    for index in range(firsts[0]):
        if not PREAMBLE_LINE.match(lines[index]):
            raise ReportError(f"line {index + 1}: unexpected text before the first path: '{lines[index]}'")

    paths = []
    for number, first in enumerate(firsts):
        last = firsts[number + 1] if number + 1 < len(firsts) else len(lines)
        try:
            paths.append(parse_path(lines[first:last]))
        except ReportError as error:
            raise ReportError(f"path at line {first + 1}: {error}") from None
    return paths


def table_rows(paths, literal):
    def name(text):
        return f"``{text}``" if literal else text

    rows = []
    for path in paths:
        largest = path["largest"]
        if largest:
            stage = f"{largest['Delay'] * 1000:.1f} ps {name(instance_of(largest['pin']))} ({name(largest['cell'])})"
        else:
            stage = "none"
        net = f"{path['net_delay'] * 1000:.1f} ps" if path["net_delay"] is not None else "not separate"
        rows.append([
            path["group"], name(path["startpoint"]), name(path["endpoint"]), path["launch"], path["capture"],
            f"{path['slack'] * 1000:.1f}", f"{path['arrival'] * 1000:.1f}", str(path["cells"]),
            stage, net, path["limit"],
        ])
    return rows


HEADERS = ["Group", "Startpoint", "Endpoint", "Launch", "Capture", "Slack (ps)", "Arrival (ps)",
           "Cells", "Largest stage", "Net delay", "Limited by"]
NUMERIC = {"Slack (ps)", "Arrival (ps)", "Cells"}


def print_rst(paths, title):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [HEADERS] + table_rows(paths, literal=True):
        print(f"   * - {row[0]}")
        for value in row[1:]:
            print(f"     - {value}")


def print_text(paths, title):
    rows = [HEADERS] + table_rows(paths, literal=False)
    widths = [max(len(row[column]) for row in rows) for column in range(len(HEADERS))]
    print(title)
    for row in rows:
        cells = [value.rjust(width) if header in NUMERIC else value.ljust(width)
                 for value, width, header in zip(row, widths, HEADERS)]
        print("  ".join(cells).rstrip())


def main():
    parser = argparse.ArgumentParser(description="List the worst paths of an OpenSTA path report.")
    parser.add_argument("report", help="path report (report_checks -format full or full_clock_expanded)")
    parser.add_argument("--group", help="path group (default: every group)")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--format", choices=("rst", "text"), default="text")
    args = parser.parse_args()
    if args.count < 1:
        parser.error("--count must be at least 1")

    # Read and check every path block
    try:
        paths = read_paths(args.report)
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"worst paths: cannot read {args.report}: {error}")
    except ReportError as error:
        sys.exit(f"worst paths: {args.report}: {error}")
    print(f"worst paths: read {len(paths)} path{'s' if len(paths) != 1 else ''} from {args.report}", file=sys.stderr)

    # Select the group and sort by slack
    if args.group:
        groups = sorted({path["group"] for path in paths})
        paths = [path for path in paths if path["group"] == args.group]
        if not paths:
            sys.exit(f"worst paths: {args.report} has no path in group '{args.group}' (groups: {', '.join(groups)})")
    worst = sorted(paths, key=lambda path: path["slack"])[:args.count]
    kinds = sorted({"setup" if path["type"] == "max" else "hold" for path in worst})
    title = f"Worst {' and '.join(kinds)} paths, {args.group or 'all groups'}"

    if args.format == "rst":
        print_rst(worst, title)
    else:
        print_text(worst, title)


if __name__ == "__main__":
    main()
