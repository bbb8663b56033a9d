#!/usr/bin/env python3
"""Views check: read the hand-off views back."""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as kdb

PHYSICAL_ONLY = re.compile(r"^\s*(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_\w+\s", re.M)
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups")

failures = []


def fail(text):
    failures.append(text)
    print(f"views check: FAIL {text}")


def read_table(path):
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def side(rect, outline):
    left, bottom, right, top = outline
    sides = []
    if rect[0] == left:
        sides.append("west")
    if rect[2] == right:
        sides.append("east")
    if rect[1] == bottom:
        sides.append("south")
    if rect[3] == top:
        sides.append("north")
    return "+".join(sides) or "inside"


def rect_key(values):
    return tuple(round(float(value), 4) for value in values)


# Database ports: name -> direction, use and shapes as (layer, rect)
def database_ports(work):
    ports = {}
    for name, direction, use, cell_pins, layer, *rect in read_table(os.path.join(work, "ports.tsv")):
        port = ports.setdefault(name, {"direction": direction, "use": use, "cell_pins": int(cell_pins), "shapes": set()})
        port["shapes"].add((layer, rect_key(rect)))
    return ports


def parse_lef(path):
    macro = {"pins": {}, "obstructions": {}, "size": None, "foreign": None}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (round(float(words[1]), 4), round(float(words[3]), 4))
            elif words[0] == "FOREIGN":
                macro["foreign"] = words[1:4]
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": set()}
                macro["pins"][words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = rect_key(words[1:5])
                if pin is not None:
                    pin["shapes"].add((layer, rect))
                elif in_obstruction:
                    macro["obstructions"].setdefault(layer, set()).add(rect)
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
    return macro


def check_lef(views, ports, outline, blocked_layers, supply_layer):
    path = os.path.join(views, "daroca_isp.lef")
    lef = parse_lef(path)
    name = "daroca_isp.lef"
    width, height = round(outline[2] - outline[0], 4), round(outline[3] - outline[1], 4)
    if lef["size"] != (width, height):
        fail(f"{name}: SIZE {lef['size']} is not the outline {width} x {height}")
    directions = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}
    uses = {"SIGNAL": "SIGNAL", "POWER": "POWER", "GROUND": "GROUND", "CLOCK": "SIGNAL"}
    for port in sorted(ports):
        if port not in lef["pins"]:
            fail(f"{name}: pin {port} missing")
            continue
        want, have = ports[port], lef["pins"][port]
        if have["direction"] != directions.get(want["direction"]):
            fail(f"{name}: pin {port} is {have['direction']}, the database has {want['direction']}")
        if have["use"] != uses.get(want["use"], want["use"]):
            fail(f"{name}: pin {port} has USE {have['use']}, the database has {want['use']}")
        if have["shapes"] != want["shapes"]:
            fail(f"{name}: pin {port} shapes {sorted(have['shapes'])[:3]} differ from the database's {sorted(want['shapes'])[:3]}")
        lef_sides = {(layer, side(rect, outline)) for layer, rect in have["shapes"]}
        database_sides = {(layer, side(rect, outline)) for layer, rect in want["shapes"]}
        if lef_sides != database_sides:
            fail(f"{name}: pin {port} lies on {sorted(lef_sides)}, the database on {sorted(database_sides)}")
        if want["use"] in ("POWER", "GROUND") and {layer for layer, _ in have["shapes"]} != {supply_layer}:
            fail(f"{name}: supply pin {port} is not on {supply_layer} alone")
        if want["use"] not in ("POWER", "GROUND") and any(side(rect, outline) == "inside" for _, rect in have["shapes"]):
            fail(f"{name}: pin {port} is not on the outline")
    for pin in sorted(set(lef["pins"]) - set(ports)):
        fail(f"{name}: pin {pin} is not a port of the database")
    full = rect_key([0, 0, width, height])
    for layer in blocked_layers:
        if full not in lef["obstructions"].get(layer, set()):
            fail(f"{name}: {layer} is not obstructed over the whole outline")
    supply_shapes = [rect for pin in lef["pins"].values() for layer, rect in pin["shapes"] if layer == supply_layer]
    for rect in lef["obstructions"].get(supply_layer, set()):
        for shape in supply_shapes:
            if rect[0] < shape[2] and shape[0] < rect[2] and rect[1] < shape[3] and shape[1] < rect[3]:
                fail(f"{name}: an obstruction on {supply_layer} covers a supply pin")
                break
    signal = [port for port in ports if ports[port]["use"] not in ("POWER", "GROUND")]
    return f"{len(lef['pins'])} pins ({len(signal)} signal), obstructed on {' '.join(sorted(l for l in lef['obstructions'] if l in blocked_layers))}"


def parse_liberty(path):
    library = {"name": None, "cell": None, "pins": {}, "supplies": {}, "nominal": {}}
    depth = 0
    pin = None
    pin_depth = 0
    supply_name = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'library\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match:
                library["name"] = match.group(1)
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match:
                library["cell"] = match.group(1)
            match = re.match(r"(nom_voltage|nom_temperature)\s*:\s*(-?[0-9.]+)", text)
            if match:
                library["nominal"][match.group(1)] = float(match.group(2))
            match = re.match(r'pg_pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if match:
                supply = library["supplies"].setdefault(match.group(1), None)
                supply_name = match.group(1)
            match_type = re.match(r"pg_type\s*:\s*(\w+)", text)
            if match_type and supply_name:
                library["supplies"][supply_name] = match_type.group(1)
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if match:
                pin = library["pins"].setdefault(match.group(1), {"direction": None, "arcs": 0})
                pin_depth = depth
            elif pin is not None:
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match:
                    pin["direction"] = match.group(1)
                if re.match(r"timing\s*\(\s*\)\s*\{", text):
                    pin["arcs"] += 1
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
    return library


def constant_ports(sdc_path, ports):
    held = set()
    with open(sdc_path) as handle:
        for line in handle:
            match = re.match(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
            if match:
                for pattern in match.group(1).split():
                    held.update(fnmatch.filter(ports, pattern.replace("[", "[[]")))
    return held


def check_liberty(views, mode, corner, ports, nominal):
    name = f"daroca_isp_{mode}_{corner}.lib"
    library = parse_liberty(os.path.join(views, name))
    if library["name"] != f"daroca_isp_{mode}_{corner}" or library["cell"] != "daroca_isp":
        fail(f"{name}: library {library['name']} cell {library['cell']}")
    voltage, temperature = nominal[corner]
    if library["nominal"].get("nom_voltage") != voltage or library["nominal"].get("nom_temperature") != temperature:
        fail(f"{name}: nominal {library['nominal']} is not the {corner} cells' {voltage} V, {temperature} C")
    signal = {port: ports[port] for port in ports if ports[port]["use"] not in ("POWER", "GROUND")}
    held = constant_ports(os.path.join(views, f"daroca_isp_{mode}_{corner}.sdc"), signal)
    unconnected = {port for port in signal if not signal[port]["cell_pins"]}
    for port in sorted(set(ports) - set(signal)):
        wanted = "primary_power" if ports[port]["use"] == "POWER" else "primary_ground"
        if library["supplies"].get(port) != wanted:
            fail(f"{name}: supply {port} is not a pg_pin of type {wanted}")
    for supply in sorted(set(library["supplies"]) - set(ports)):
        fail(f"{name}: supply {supply} is not a port of the database")
    arcs = 0
    for port in sorted(signal):
        pin = library["pins"].get(port)
        if pin is None:
            fail(f"{name}: port {port} missing")
            continue
        if (pin["direction"] or "").upper() != signal[port]["direction"]:
            fail(f"{name}: {port} is {pin['direction']}, the database has {signal[port]['direction']}")
        arcs += pin["arcs"]
        if not pin["arcs"] and port not in held and port not in unconnected:
            fail(f"{name}: {port} has no arc or check")
    for pin in sorted(set(library["pins"]) - set(signal)):
        fail(f"{name}: {pin} is not a port of the database")
    return arcs, sorted(held), sorted(unconnected)


def check_sdc_text(views, mode, corner):
    name = f"daroca_isp_{mode}_{corner}.sdc"
    with open(os.path.join(views, name)) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        if re.search(r"^\s*source\s|at_mean_arrival|mean_clock_arrival|/opt/signoff|\$", line) and not line.startswith("#"):
            fail(f"{name}:{number}: not stand-alone: {line.strip()}")
        if line.split(" ")[0] in EXCEPTIONS:
            above = number - 2
            while above >= 0 and lines[above].split(" ")[0] in EXCEPTIONS:
                above -= 1
            if above < 0 or not lines[above].startswith("#"):
                fail(f"{name}:{number}: exception without a reason above it: {line.strip()}")
    return sum(1 for line in lines if line.split(" ")[0] in EXCEPTIONS)


def check_session(work, mode, corner):
    name = f"daroca_isp_{mode}_{corner}.sdc"
    path = os.path.join(work, f"views_check_{mode}_{corner}.log")
    if not os.path.exists(path):
        fail(f"{name}: no reading session log {path}")
        return 0
    with open(path) as handle:
        log = handle.read().split("\n")
    inside = None
    for marker in ("daroca_isp.v", f"daroca_isp_{corner}.spef", name):
        if f"views check: read {marker}" not in log:
            fail(f"{name}: the session did not finish reading {marker} ({path})")
    compared = [line for line in log if line.startswith(f"views check: compared ") and line.endswith(f" port slacks of {name}")]
    if not compared or compared[0].split()[3] == "0":
        fail(f"{name}: the session compared no port slack ({path})")
        return 0
    for line in log:
        if line.startswith("views check: slack differs"):
            fail(f"{name}: {line[len('views check: '):]}")
    return int(compared[0].split()[3])
    for line in log:
        match = re.match(r"views check: (reading|read) (\S+)$", line)
        if match:
            inside = match.group(2) if match.group(1) == "reading" else None
        elif inside and re.search(r"\[(WARNING|ERROR)", line):
            fail(f"{inside} in the {mode} {corner} session: {line.strip()}")


def check_netlists(views, ports):
    summary = []
    for name, with_supplies in (("daroca_isp.v", False), ("daroca_isp_pg.v", True)):
        with open(os.path.join(views, name)) as handle:
            text = handle.read()
        match = re.search(r"module daroca_isp\s*\(([^;]*)\);", text)
        if not match:
            fail(f"{name}: no module daroca_isp")
            continue
        header = {word.strip() for word in match.group(1).split(",")}
        wanted = {port.split("[")[0] for port in ports if with_supplies or ports[port]["use"] not in ("POWER", "GROUND")}
        if header != wanted:
            fail(f"{name}: ports differ from the database's: {sorted(header ^ wanted)[:5]}")
        physical = len(PHYSICAL_ONLY.findall(text))
        if with_supplies and not physical:
            fail(f"{name}: no fill, decap or tap cell")
        if not with_supplies and physical:
            fail(f"{name}: {physical} fill, decap or tap cells")
        instances = len(re.findall(r"^\s*\w+\s+\S+\s*\(\s*\.", text, re.M))
        summary.append(f"{name} {instances} instances, {physical} physical-only")
    return summary


def check_gds(views, work):
    layout = kdb.Layout()
    layout.read(os.path.join(views, "daroca_isp.gds"))
    if [cell.name for cell in layout.top_cells()] != ["daroca_isp"]:
        fail("daroca_isp.gds: the top cell is not daroca_isp alone")
    with open(os.path.join(views, "daroca_isp_gds.txt")) as handle:
        note = handle.read()
    held = []
    for master, count in read_table(os.path.join(work, "macros.tsv")):
        drawn = layout.has_cell(master) and not layout.cell(layout.cell_by_name(master)).is_empty()
        rows = [line for line in note.split("\n") if line.startswith(master + "\t")]
        if len(rows) != 1 or rows[0].split("\t")[1] != count:
            fail(f"daroca_isp_gds.txt: no row for {master} with {count} instances")
        elif (rows[0].split("\t")[2] == "layout") != drawn:
            fail(f"daroca_isp_gds.txt: {master} is listed as '{rows[0].split(chr(9))[2]}', the GDS {'holds' if drawn else 'lacks'} its layout")
        if drawn:
            held.append(master)
    return f"top cell daroca_isp, macro layouts held: {' '.join(held) or 'none'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--blocked-layers", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True)
    arguments = parser.parse_args()
    views, work = arguments.views, arguments.work
    print(f"views check: {views}")

    # Files present and not empty
    names = ["daroca_isp.gds", "daroca_isp_gds.txt", "daroca_isp.lef", "daroca_isp.v", "daroca_isp_pg.v"]
    names += [f"daroca_isp_{corner}.spef" for corner in arguments.corners]
    names += [f"daroca_isp_{mode}_{corner}.{kind}" for mode in arguments.modes for corner in arguments.corners
              for kind in ("lib", "sdc")]
    missing = [name for name in names if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    for name in missing:
        fail(f"{name} is missing or empty")
    if missing:
        print(f"views check: FAIL, {len(failures)} failures")
        return 1
    print(f"views check: {len(names)} files present")

    # Database facts
    ports = database_ports(work)
    outline = tuple(float(value) for value in read_table(os.path.join(work, "outline.tsv"))[0])
    nominal = {corner: (float(voltage), float(temperature))
               for corner, voltage, temperature in read_table(os.path.join(work, "corners.tsv"))}

    # Abstract
    print(f"views check: daroca_isp.lef {check_lef(views, ports, outline, arguments.blocked_layers, arguments.supply_layer)}")

    # Timing models, constraints and their reading sessions
    for mode in arguments.modes:
        for corner in arguments.corners:
            arcs, held, unconnected = check_liberty(views, mode, corner, ports, nominal)
            exceptions = check_sdc_text(views, mode, corner)
            slacks = check_session(work, mode, corner)
            print(f"views check: {mode} {corner}: {arcs} arcs and checks in the model, without arcs the held ports "
                  f"{' '.join(held) or 'none'} and the unconnected {' '.join(unconnected) or 'none'}; "
                  f"{exceptions} exception lines with reasons, {slacks} port slacks as with the project's constraints")

    # Netlists and GDS
    for line in check_netlists(views, ports):
        print(f"views check: {line}")
    print(f"views check: daroca_isp.gds {check_gds(views, work)}")

    if failures:
        print(f"views check: FAIL, {len(failures)} failures")
        return 1
    print("views check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
