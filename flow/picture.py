# Layout picture

import os
import re
from pathlib import Path

import pya

PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f,
           0xbcbd22, 0x17becf, 0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173, 0x3182bd]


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


def unit_of(name):
    """The instance's unit: its first level, rows and pipes told apart, banks merged."""
    name = name.replace("\\", "")
    if name.startswith("spare_"):
        return "spare cell"
    if "." not in name:
        return "top"
    return name.split(".")[0]


platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
sizes = lef_sizes(sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef")) +
                  [platform / "fakeregfile_128x64.lef", platform / "fakeram7_64x256.lef"])
text = Path(os.environ["STAGE_DEF"]).read_text()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.findall(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
blockages = re.findall(r"PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)

# one layer for each unit, one for memories, taps and blockages
layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("hhd")
layers = {}


def layer_for(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0, key)
    return layers[key]


top.shapes(layer_for("die")).insert(pya.Box(*die))
for name, master, x, y, orient in components:
    if master.startswith(("FILLER", "DECAP")):
        continue
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + round(width * scale), int(y) + round(height * scale))
    if master.startswith("fake"):
        key = "memory"
    elif master.startswith("TAPCELL"):
        key = "tap"
    else:
        key = unit_of(name)
    top.shapes(layer_for(key)).insert(box)
for box in blockages:
    top.shapes(layer_for("soft blockage")).insert(pya.Box(*[int(value) for value in box]))

# each spare cluster framed, 2 um around its cells
clusters = {}
for name, master, x, y, orient in components:
    if name.startswith("spare_"):
        cluster = name.split("_")[1]
        point = pya.Box(int(x), int(y), int(x) + round(sizes.get(master, (0.0, 0.0))[0] * scale), int(y) + 270)
        clusters[cluster] = clusters[cluster] + point if cluster in clusters else point
for box in clusters.values():
    top.shapes(layer_for("spare cluster")).insert(box.enlarged(2 * scale, 2 * scale))

# legend under the die, a swatch and a name for each unit
units = sorted(key for key in layers if key not in ("die", "memory", "tap", "soft blockage", "spare cluster"))
swatch = round(4 * scale)
step_x = (die[2] - die[0]) // 6
for index, key in enumerate(units + ["memory", "soft blockage"] + (["spare cluster"] if clusters else [])):
    x = die[0] + (index % 6) * step_x
    y = die[1] - round(8 * scale) * (index // 6 + 1)
    top.shapes(layer_for(key)).insert(pya.Box(x, y, x + swatch, y + swatch))
    top.shapes(layer_for("die")).insert(pya.Text(key, pya.Trans(x + swatch + round(1.5 * scale), y)))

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
        color, pattern = 0x202020, 0
    elif key == "die":
        color, pattern = 0x000000, 1
    elif key == "tap":
        color, pattern = 0xc0c0c0, 0
    elif key == "soft blockage":
        color, pattern = 0xff0000, 5
    elif key == "spare cluster":
        color, pattern = 0x000000, 1
    else:
        color, pattern = PALETTE[units.index(key) % len(PALETTE)], 0
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 1600, 1000)
print("wrote", os.environ["PICTURE"], "units", ", ".join(units))
