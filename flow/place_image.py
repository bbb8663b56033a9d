"""Placement picture from the placed DEF"""

import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay
from lef_sizes import read_sizes

UNITS = [
    ("u_link_deframer", "#1f77b4"),
    ("u_cdc_fifo", "#17becf"),
    ("u_apb_regs", "#9467bd"),
    ("u_pixel_unpack", "#8c564b"),
    ("u_column_gain", "#e377c2"),
    ("u_defect_fix", "#d62728"),
    ("u_demosaic", "#2ca02c"),
    ("u_video_out", "#ff7f0e"),
]
OTHER_COLOUR = "#bcbd22"
MACRO_COLOUR = "#7f7f7f"
PIN_COLOUR = "#000000"
SPARE_COLOUR = "#000000"
SPARE_MARGIN_UM = 2.5
PHYSICAL_ONLY = re.compile(r"(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--spares", action="store_true", help="mark the spare clusters (spare_NN_*) in black")
    args = parser.parse_args()

    # Read the placement
    print(f"image: reading {args.def_path}")
    sizes = read_sizes(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "*.lef")))
    text = open(args.def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA ([^;]*);", text).group(1).replace("(", " ").replace(")", " ").split()]
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    pins = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)

    # Draw one layer per unit
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("placement")
    layers = {}
    drawn = UNITS + [("other", OTHER_COLOUR), ("macros", MACRO_COLOUR), ("pins", PIN_COLOUR), ("die", PIN_COLOUR)]
    if args.spares:
        drawn.append(("spares", SPARE_COLOUR))
    for index, (unit, _) in enumerate(drawn):
        layers[unit] = layout.layer(index + 1, 0)
    top.shapes(layers["die"]).insert(db.Box(die[0], die[1], die[2], die[3]))
    # Give a cell without a unit name the unit that most of its neighbours on its nets have
    units = {}
    for match in re.finditer(r"- (\S+) (\S+)", components):
        units[match.group(1)] = next((unit for unit, _ in UNITS if match.group(1).startswith(unit + ".")), None)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    neighbours = {}
    for statement in (nets.group(1).split(";") if nets else []):
        members = re.findall(r"\( (\S+) \S+ \)", statement.split("+")[0])
        if len(members) > 64:
            continue
        for member in members:
            neighbours.setdefault(member, []).extend(members)
    for _ in range(3):
        for name, unit in list(units.items()):
            if unit is None:
                votes = [units.get(other) for other in neighbours.get(name, []) if units.get(other)]
                if votes:
                    units[name] = max(set(votes), key=votes.count)

    clusters = {}
    for match in re.finditer(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components):
        name, master, x, y, orientation = match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
        if PHYSICAL_ONLY.match(master):
            continue
        width, height = sizes.get(master, (0, 0))
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        shape = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
        if height > 0.27:
            layer = layers["macros"]
        else:
            layer = layers[units[name]] if units.get(name) else layers["other"]
        top.shapes(layer).insert(shape)
        cluster = re.match(r"(spare_\d+)_", name)
        if args.spares and cluster:
            clusters[cluster.group(1)] = clusters.get(cluster.group(1), db.Box()) + shape

    # Frame each spare cluster
    margin = round(SPARE_MARGIN_UM * dbu)
    for box in clusters.values():
        top.shapes(layers["spares"]).insert(box.enlarged(margin, margin))
    if args.spares:
        print(f"image: {len(clusters)} spare clusters marked")
    for statement in pins.split(";"):
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        if not match or re.search(r"USE (POWER|GROUND)", statement):
            continue
        x, y = int(match.group(1)), int(match.group(2))
        top.shapes(layers["pins"]).insert(db.Box(x - dbu // 2, y - dbu // 2, x + dbu // 2, y + dbu // 2))

    # Render the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for unit, colour in drawn:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[unit] + 1}/0@{index + 1}"
        properties.source_layer_index = layers[unit]
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1 if unit in ("die", "spares") else 0
        properties.width = 3 if unit == "spares" else 1
        properties.name = unit
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, height)
    print(f"image: wrote {args.output}")


if __name__ == "__main__":
    main()
