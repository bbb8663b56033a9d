#!/usr/bin/env python3
"""Floorplan check of the placed block against the plan"""

import argparse
import fnmatch
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from lef_sizes import read_sizes  # noqa: E402

# Plan
UTILIZATION = 54.0
OUTLINE_TOLERANCE = 0.5
PLACED_RANGE = (53.0, 59.0)
ASPECT = 1.25
ROW_ORDER = [
    "u_column_gain.u_table_even.u_macro",
    "u_column_gain.u_table_odd.u_macro",
    *[f"u_defect_fix.u_line_window.u_line{index}.u_macro" for index in range(5)],
    *[f"u_demosaic.u_line_window.u_line{index}.u_macro" for index in range(5)],
]
ROW_MASTER = "fakeram7_2048x39"
PAIR_ORIENTATION = ("R180", "MX")
PIN_CHANNEL = 10.0
TRACK_PITCH = 0.048  # um, the M4 track pitch
MIN_GAP = 14.0
MIN_KEEPOUT = 2.0
BAND_MACROS = {
    "fakeregfile_128x64": ["u_cdc_fifo.u_ram_lo.u_macro", "u_cdc_fifo.u_ram_hi.u_macro"],
    "fakeram7_256x32": [f"u_defect_fix.u_defect_list.u_bank{index}.u_macro" for index in range(4)],
}
INTERFACES = [
    ("link", "west", ["link_data[*]", "link_kchar[*]", "link_valid", "clk_rx", "rst_rx_n"]),
    ("video", "east", ["vid_*"]),
    ("apb", "north", ["pclk", "presetn", "psel", "penable", "pwrite", "paddr[*]", "pwdata[*]",
                      "pstrb[*]", "pprot[*]", "prdata[*]", "pready", "pslverr", "irq"]),
    ("core clock", "southwest", ["clk_core", "rst_core_n"]),
    ("test", "south", ["scan_mode", "scan_en", "scan_in[*]", "scan_out[*]"]),
]
CORNER_REACH = 20.0
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SCAN_ENABLE = "scan_en"

DEF_ORIENTATION = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not section:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif text.startswith("ROW "):
                    words = text.split()
                    design["rows"].append((words[1], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif text.startswith(("COMPONENTS", "PINS", "NETS")):
                    section = text.split()[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS":
                placement = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                design["components"][words[1]] = {
                    "master": words[2],
                    "place": (int(placement.group(2)), int(placement.group(3)), placement.group(4)) if placement else None,
                }
            elif section == "PINS":
                joined = " ".join(words)
                placement = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", joined)
                layer = re.search(r"\+ LAYER (\w+)", joined)
                net = re.search(r"\+ NET (\S+)", joined)
                design["pins"][words[1]] = {
                    "net": net.group(1) if net else words[1],
                    "place": (int(placement.group(2)), int(placement.group(3))) if placement else None,
                    "layer": layer.group(1) if layer else None,
                }
            elif section == "NETS":
                design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, passed, title, detail=""):
        print(f"{'PASS' if passed else 'FAIL'} {title}{': ' + detail if detail else ''}")
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", nargs="+", required=True, help="flow settings, later files override earlier ones")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()
    check = Checker()

    # Read the settings, the outline and the placed design
    print(f"floorplan: reading settings from {' '.join(args.config)}")
    settings = read_settings(args.config)
    outline = read_settings([args.outline])
    lef_paths = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "*.lef"))
    sizes = read_sizes(lef_paths)
    print(f"floorplan: reading {args.def_path}")
    design = read_def(args.def_path)
    dbu = design["dbu"]
    components = design["components"]
    core = [float(value) for value in outline["CORE_AREA"].split()]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    die = [value / dbu for value in design["die"]]
    print(f"floorplan: {len(components)} components, {len(design['pins'])} pins, core {core_width:.2f} x {core_height:.2f} um")

    def box(name):
        x, y, orientation = components[name]["place"]
        width, height = sizes[components[name]["master"]]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)

    # Check the outline and utilization
    print("floorplan: checking the outline and utilization")
    comment = re.search(r"utilization ([\d.]+)%", open(args.outline).read())
    outline_utilization = float(comment.group(1)) if comment else -1
    check.result(abs(float(settings.get("FLOORPLAN_UTILIZATION", 0)) - UTILIZATION) < 1e-6,
                 "utilization setting", f"{settings.get('FLOORPLAN_UTILIZATION')}% against {UTILIZATION}%")
    check.result(abs(outline_utilization - UTILIZATION) <= OUTLINE_TOLERANCE,
                 "outline utilization", f"{outline_utilization:.2f}% from the synthesized area, {UTILIZATION} +/- {OUTLINE_TOLERANCE}%")
    check.result(abs(core_width / core_height - ASPECT) < 0.01, "core aspect", f"{core_width / core_height:.3f} against {ASPECT}")
    placed_area = 0.0
    unplaced = []
    for name, component in components.items():
        if component["place"] is None:
            unplaced.append(name)
            continue
        width, height = sizes[component["master"]]
        if not component["master"].startswith(("FILLER", "DECAP")):
            placed_area += width * height
    utilization = 100 * placed_area / (core_width * core_height)
    check.result(not unplaced, "every component placed", f"{len(unplaced)} unplaced" if unplaced else "")
    check.result(PLACED_RANGE[0] <= utilization <= PLACED_RANGE[1], "placed utilization",
                 f"{utilization:.2f}% of the core, allowed {PLACED_RANGE[0]} to {PLACED_RANGE[1]}%")

    # Check the macro row
    print("floorplan: checking the macro row")
    pattern_order = []
    for pattern in settings.get("MACRO_ROW_ORDER", "").split():
        pattern_order += [name for name in ROW_ORDER if fnmatch.fnmatchcase(name, pattern) and name not in pattern_order]
    check.result(pattern_order == ROW_ORDER, "macro row order setting", settings.get("MACRO_ROW_ORDER", "missing"))
    orientation_setting = tuple(settings.get("MACRO_PAIR_ORIENTATION", "").split())
    check.result(orientation_setting == PAIR_ORIENTATION, "macro pair orientation setting",
                 f"{' '.join(orientation_setting)} against {' '.join(PAIR_ORIENTATION)}")
    check.result(abs(float(settings.get("MACRO_PIN_CHANNEL", -1)) - PIN_CHANNEL) < 1e-6, "macro pin channel setting",
                 f"{settings.get('MACRO_PIN_CHANNEL')} um against {PIN_CHANNEL} um")
    row = [name for name, component in components.items() if component["master"] == ROW_MASTER]
    missing = [name for name in ROW_ORDER if name not in components or components[name]["place"] is None]
    check.result(not missing and len(row) == len(ROW_ORDER), "row macros present",
                 f"{len(row)} {ROW_MASTER}, missing {' '.join(missing)}" if missing else f"{len(row)} {ROW_MASTER}")
    if not missing:
        placed_order = sorted(ROW_ORDER, key=lambda name: box(name)[0])
        check.result(placed_order == ROW_ORDER, "placed row order", "west to east in data-flow order"
                     if placed_order == ROW_ORDER else " ".join(placed_order))
        wrong = []
        for index, name in enumerate(ROW_ORDER):
            orientation = DEF_ORIENTATION[components[name]["place"][2]]
            if orientation != PAIR_ORIENTATION[index % 2]:
                wrong.append(f"{name} {orientation}")
        check.result(not wrong, "placed macro orientation", ", ".join(wrong) if wrong else "R180 west of MX in every pair")
        # The macros sit on the M4 tracks so that their pins can be reached, which
        # can leave them up to one M4 pitch under the core's edge.
        off_edge = [name for name in ROW_ORDER if not -0.001 <= core[3] - box(name)[3] <= TRACK_PITCH + 0.001]
        check.result(not off_edge, "row along the north edge", " ".join(off_edge))
        gaps = []
        for index in range(len(ROW_ORDER) - 1):
            gap = box(ROW_ORDER[index + 1])[0] - box(ROW_ORDER[index])[2]
            if index % 2 == 0 and abs(gap - PIN_CHANNEL) > 0.001:
                gaps.append(f"pin channel {index // 2} is {gap:.3f} um")
            if index % 2 == 1 and 0.001 < gap < MIN_GAP:
                gaps.append(f"gap after pair {index // 2} is {gap:.3f} um")
        edge_gaps = [box(ROW_ORDER[0])[0] - core[0], core[2] - box(ROW_ORDER[-1])[2]]
        gaps += [f"edge gap {gap:.3f} um" for gap in edge_gaps if 0.001 < gap < MIN_GAP]
        check.result(not gaps, "pin channels and gaps", "; ".join(gaps))
        band_top = min(box(name)[1] for name in ROW_ORDER)
        column_edge = min(box(name)[0] for name in ROW_ORDER)
    else:
        band_top = core[3]
        column_edge = core[2]
    misplaced = []
    for master, names in BAND_MACROS.items():
        for name in names:
            if name not in components or components[name]["place"] is None or components[name]["master"] != master:
                misplaced.append(f"{name} missing")
            elif box(name)[3] > band_top + 0.001 or box(name)[0] < column_edge - 0.001:
                misplaced.append(f"{name} outside the logic band")
    check.result(not misplaced, "band macros in the logic band", "; ".join(misplaced))

    # Check keep-outs and short rows
    print("floorplan: checking keep-outs")
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    check.result(min(halo_x, halo_y) >= MIN_KEEPOUT, "keep-out settings", f"{halo_x} x {halo_y} um, at least {MIN_KEEPOUT} um")
    macros = [name for name, component in components.items()
              if component["place"] and sizes[component["master"]][1] > 0.27]
    keepouts = [(left - halo_x, bottom - halo_y, right + halo_x, top + halo_y)
                for left, bottom, right, top in (box(name) for name in macros)]
    intruders = []
    for name, component in components.items():
        if component["place"] is None or name in macros:
            continue
        left, bottom, right, top = box(name)
        for keep_left, keep_bottom, keep_right, keep_top in keepouts:
            if left < keep_right - 0.001 and right > keep_left + 0.001 and bottom < keep_top - 0.001 and top > keep_bottom + 0.001:
                intruders.append(name)
                break
    check.result(not intruders, "no cell inside a macro keep-out",
                 f"{len(intruders)} cells, first {intruders[0]}" if intruders else f"{len(macros)} macros")
    step = design["rows"][0][4] / dbu if design["rows"] else 0
    short_rows = [row_name for row_name, _, _, count, _ in design["rows"] if count * step < MIN_GAP - 0.001]
    check.result(not short_rows, "no row shorter than the tap reach", f"{len(short_rows)} rows" if short_rows else
                 f"{len(design['rows'])} rows of at least {MIN_GAP} um")

    # Check pin sides per interface
    print("floorplan: checking pin sides")
    assigned = set()
    for interface, side, patterns in INTERFACES:
        names = [name for name in design["pins"] if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))
                                                          for pattern in patterns)]
        assigned.update(names)
        wrong = []
        for name in names:
            place = design["pins"][name]["place"]
            if place is None:
                wrong.append(f"{name} unplaced")
                continue
            x, y = place[0] / dbu, place[1] / dbu
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            edge = min(distances, key=distances.get)
            if side == "southwest":
                if edge not in ("south", "west") or max(x - die[0], y - die[1]) > CORNER_REACH:
                    wrong.append(f"{name} at {x:.2f} {y:.2f}")
            elif edge != side:
                wrong.append(f"{name} on the {edge} edge")
            elif interface == "video" and y > band_top:
                wrong.append(f"{name} above the logic band")
            elif interface == "apb" and x > column_edge:
                wrong.append(f"{name} east of the west column")
        check.result(names and not wrong, f"{interface} pins on the {side}",
                     f"{len(wrong)} wrong, first {wrong[0]}" if wrong else f"{len(names)} pins")
    stray = sorted(set(design["pins"]) - assigned - {"VDD", "VSS"})
    check.result(not stray, "every pin belongs to an interface", " ".join(stray[:10]))

    # Check routing layers
    print("floorplan: checking routing layers")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    check.result(layers[0] in ROUTING_LAYERS and layers[1] == ROUTING_LAYERS[-1], "signal routing layers",
                 f"{layers[0]} to {layers[1]}, planned {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}")
    high = [name for name, pin in design["pins"].items()
            if name not in ("VDD", "VSS") and pin["layer"] not in ROUTING_LAYERS]
    check.result(not high, "signal pins on routing layers", " ".join(high[:10]))

    # Check scan flip-flops and enables
    print("floorplan: checking scan flip-flops")
    plain = [name for name, component in components.items() if re.match(r"DFF[HL]QN", component["master"])]
    scan = {name for name, component in components.items() if component["master"].startswith("SDF")}
    check.result(not plain and scan, "every flip-flop is a scan flip-flop",
                 f"{len(plain)} plain, first {plain[0]}" if plain else f"{len(scan)} scan flip-flops")
    net_of = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = net
    reached = set()
    pending = [design["pins"].get(SCAN_ENABLE, {}).get("net", SCAN_ENABLE)]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for component, pin in design["nets"].get(net, []):
            if component in scan and pin == "SE":
                reached.add(component)
            elif component in components and components[component]["master"].startswith(("BUF", "HB")) and pin == "A":
                pending.append(net_of.get((component, "Y")))
    check.result(reached == scan, "every scan enable on scan_en", f"{len(scan) - len(reached)} not reached"
                 if reached != scan else f"{len(reached)} SE pins through buffers")

    print(f"floorplan: {check.failures} checks failed" if check.failures else "floorplan: every check passed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
