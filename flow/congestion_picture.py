# Congestion picture

import os
import re
import sys
from pathlib import Path

import pya

# shade horizontal markers blue and vertical ones red, darker for more tracks over
SHADES = {
    "Horizontal": [0x9ecae1, 0x4292c6, 0x08306b],
    "Vertical": [0xfcae91, 0xef3b2c, 0x67000d],
}
AMOUNTS = ["1 track", "2 tracks", "3 or more"]


def fail(message):
    print(f"congestion picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_markers(path):
    """The markers of a congestion report: direction, tracks over and box in microns."""
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    blocks = re.split(r"^violation type: ", text, flags=re.M)[1:]
    markers = []
    for number, block in enumerate(blocks, 1):
        kind = re.match(r"(Horizontal|Vertical) congestion", block)
        amount = re.search(r"congestion:(\d+)", block)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", block)
        if not (kind and amount and box):
            fail(f"marker {number} of {path} has no direction, amount or box")
        markers.append((kind.group(1), int(amount.group(1)), [float(value) for value in box.groups()]))
    if not markers:
        fail(f"no congestion markers in {path}")
    return markers


def read_floorplan(path):
    """Die, memories, soft blockages and rows of a DEF, in database units."""
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not (units and die):
        fail(f"{path} has no units or die area")
    memories = re.findall(r"^\s+- \S+ (fake\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
    blockages = re.findall(r"PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)
    return int(units.group(1)), [int(value) for value in die.groups()], memories, blockages, rows


def lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


report = Path(os.environ["CONGESTION"])
markers = read_markers(report)
scale, die, memories, blockages, rows = read_floorplan(Path(os.environ["STAGE_DEF"]))
platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
sizes = lef_sizes([platform / "fakeregfile_128x64.lef", platform / "fakeram7_64x256.lef"])

layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("congestion")
layers = {}


def layer_for(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0, key)
    return layers[key]


# draw the die, rows, memories and channel mouths
top.shapes(layer_for("die")).insert(pya.Box(*die))
row_height = round(0.27 * scale)
for x, y, sites, step in rows:
    top.shapes(layer_for("row")).insert(pya.Box(int(x), int(y), int(x) + int(sites) * int(step), int(y) + row_height))
for master, x, y, orient in memories:
    if master not in sizes:
        fail(f"no size for memory master {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    top.shapes(layer_for("memory")).insert(
        pya.Box(int(x), int(y), int(x) + round(width * scale), int(y) + round(height * scale)))
for box in blockages:
    top.shapes(layer_for("soft blockage")).insert(pya.Box(*[int(value) for value in box]))

# put each marker on the layer of its direction and amount
totals = {}
for direction, amount, (x0, y0, x1, y1) in markers:
    level = min(amount, 3) - 1
    key = (direction, level)
    totals[direction] = totals.get(direction, 0) + amount
    top.shapes(layer_for(key)).insert(
        pya.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))

# add a legend under the die and a title over it
swatch = round(4 * scale)
step_x = (die[2] - die[0]) // 4
legend = [("row", "standard-cell rows"), ("memory", "memory"), ("soft blockage", "soft blockage"), (None, "")]
for direction, names in (("Horizontal", "M2, M4, M6"), ("Vertical", "M3, M5, M7")):
    for level, amount in enumerate(AMOUNTS):
        legend.append(((direction, level), f"{direction.lower()} ({names}), {amount}"))
for index, (key, label) in enumerate(legend):
    if key is None:
        continue
    x = die[0] + (index % 4) * step_x
    y = die[1] - round(8 * scale) * (index // 4 + 1)
    top.shapes(layer_for(key)).insert(pya.Box(x, y, x + swatch, y + swatch))
    top.shapes(layer_for("die")).insert(pya.Text(label, pya.Trans(x + swatch + round(1.5 * scale), y)))
title = (f"{report.name}: {len(markers)} gcells, {sum(totals.values())} tracks over "
         f"({totals.get('Horizontal', 0)} horizontal, {totals.get('Vertical', 0)} vertical)")
top.shapes(layer_for("die")).insert(pya.Text(title, pya.Trans(die[0], die[3] + round(3 * scale))))

# colour the layers and save the picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "3")
view.set_config("text-font", "0")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for key, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    if key == "memory":
        color, pattern = 0xbdbdbd, 0
    elif key == "die":
        color, pattern = 0x000000, 1
    elif key == "row":
        color, pattern = 0xeeeeee, 0
    elif key == "soft blockage":
        color, pattern = 0x41ab5d, 5
    else:
        color, pattern = SHADES[key[0]][key[1]], 0
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 1600, 1000)
print("wrote", os.environ["PICTURE"], title)
