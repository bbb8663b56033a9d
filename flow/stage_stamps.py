#!/usr/bin/env python3
"""Flow stage stamps by content."""

import argparse
import glob
import hashlib
import json
import os
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DIRECTORIES = ("results", "logs", "reports", "objects")

# Each stage: the files it writes (below each of DIRECTORIES/asap7/daroca_isp/VARIANT
# and in the work folder), the result that shows it has run, and its own inputs.
# The synthesis stage also reads the design file and its RTL, and a speed
# grade adds its settings and constraints to every stage's inputs.
FLOW_SETTINGS = ["flow/config.mk", "flow/flow.mk"]
STAGES = [
    ("synth", ["1_*", "mem*.json", "clock_period.txt", "synth_*"], "1_synth.odb",
     FLOW_SETTINGS + ["flow/design_files.py", "constraints/flow.sdc", "constraints/func.sdc"]),
    ("floorplan", ["2_*"], "2_floorplan.odb",
     FLOW_SETTINGS + ["flow/outline.mk", "flow/dont_use.tcl", "flow/pins.tcl", "flow/scan.tcl",
                      "flow/macros.tcl", "flow/tapcell.tcl", "flow/pdn.tcl"]),
    ("place", ["3_*", "scan_chains.txt", "spare_cells.txt"], "3_place.odb",
     FLOW_SETTINGS + ["flow/scan_stitch.tcl", "flow/buffer_reach.tcl", "flow/global_connect.tcl",
                      "flow/grade_global_place.tcl", "flow/spare_cells.tcl"]),
    ("cts", ["4_*"], "4_cts.odb",
     FLOW_SETTINGS + ["flow/clock_procs.tcl", "flow/clock_trunk.tcl", "flow/sram_clocks.tcl",
                      "flow/clock_balance.tcl", "flow/clock_finish.tcl", "flow/clock_inner.tcl", "flow/clock_leaf.tcl", "flow/post_cts.tcl",
                      "flow/mode_hold.tcl", "flow/port_flags.tcl", "flow/gate_liberty.tcl", "flow/vt_swap.tcl", "flow/hold_buffers.tcl",
                      "constraints/shift.sdc"]),
    ("route", ["5_*", "route.guide", "maze.log", "congestion.rpt", "drt*", "grt*"], "5_route.odb",
     FLOW_SETTINGS + ["flow/route_margin.tcl"]),
    ("finish", ["6_*"], "6_final.gds",
     FLOW_SETTINGS + ["flow/layer_rc.tcl"]),
]


def rtl_inputs(design_file):
    with open(os.path.join(PROJECT, design_file)) as handle:
        design = json.load(handle)
    files = [design_file] + list(design.get("files", []))
    for folder in design.get("include", design.get("inc", [])):
        files += sorted(glob.glob(os.path.join(PROJECT, folder, "*")))
    return files


def digest(previous, inputs):
    hasher = hashlib.sha256(previous.encode())
    for name in inputs:
        path = name if os.path.isabs(name) else os.path.join(PROJECT, name)
        hasher.update(os.path.relpath(path, PROJECT).encode())
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def stage_files(work, variant, patterns):
    found = []
    for directory in DIRECTORIES:
        base = os.path.join(work, directory, "asap7", "daroca_isp", variant)
        for pattern in patterns:
            found += glob.glob(os.path.join(base, pattern))
    for pattern in patterns:
        found += glob.glob(os.path.join(work, pattern))
    # Touch in the flow's own order: the clock period first, then by step number
    def order(path):
        name = os.path.basename(path)
        return (name != "clock_period.txt", "/results/" not in path, name)
    return sorted(set(path for path in found if os.path.isfile(path)), key=order)


def expected_stamps(design_file, grade):
    stamps = {}
    previous = ""
    grade_inputs = [f"flow/grade_{grade}.mk", f"constraints/func_{grade}.sdc"] if grade else []
    for name, _, _, inputs in STAGES:
        extra = rtl_inputs(design_file) if name == "synth" else []
        previous = digest(previous, inputs + grade_inputs + extra)
        stamps[name] = previous
    return stamps


def stamp_path(work, name):
    return os.path.join(work, "stamps", name + ".sha256")


def sync(work, variant, design_file, grade):
    """Keep each stage whose inputs are unchanged, newer than every source; remove the first changed one and after."""
    stamps = expected_stamps(design_file, grade)
    results = os.path.join("results", "asap7", "daroca_isp", variant)
    now = time.time()
    step = 0
    stale = False
    for name, patterns, key, _ in STAGES:
        path = stamp_path(work, name)
        files = stage_files(work, variant, patterns)
        if not stale:
            saved = open(path).read().strip() if os.path.exists(path) else ""
            done = os.path.exists(os.path.join(work, results, key))
            if saved == stamps[name] and done:
                for file in files:
                    step += 1
                    os.utime(file, (now + step * 1e-3, now + step * 1e-3))
                print(f"stamps: {name} unchanged, {len(files)} files kept")
                continue
            stale = True
            if files or saved:
                print(f"stamps: {name} inputs changed or stage not finished, removing it and every later stage")
        for file in files:
            os.remove(file)
        if os.path.exists(path):
            os.remove(path)


def save(work, variant, design_file, grade):
    stamps = expected_stamps(design_file, grade)
    results = os.path.join("results", "asap7", "daroca_isp", variant)
    os.makedirs(os.path.join(work, "stamps"), exist_ok=True)
    for name, _, key, _ in STAGES:
        if not os.path.exists(os.path.join(work, results, key)):
            break
        path = stamp_path(work, name)
        if not os.path.exists(path):
            with open(path, "w") as handle:
                handle.write(stamps[name] + "\n")
            print(f"stamps: {name} stamped")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("sync", "save"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--variant", default="base")
    parser.add_argument("--design", default="design.json", help="design file, relative to the project")
    parser.add_argument("--grade", default="", help="speed grade, such as 1100")
    arguments = parser.parse_args()
    design_file = os.path.relpath(os.path.abspath(arguments.design), PROJECT)
    action = sync if arguments.action == "sync" else save
    action(arguments.work, arguments.variant, design_file, arguments.grade)
    return 0


if __name__ == "__main__":
    sys.exit(main())
