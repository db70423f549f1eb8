import os
import re

import pya

# INPUTS
def_text = open(os.environ["INPUT_DEF"]).read()
report_text = open(os.environ["CONGESTION_REPORT"]).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))

layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
levels = [layout.layer(10 + level, 0) for level in range(3)]

# DIE AND MACROS
# Macros are drawn as boxes from their placement. The size comes from the first matching LEF
# macro that the DEF names, so the picture needs no LEF of the standard cells.
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
top.shapes(die_layer).insert(pya.Box(*[int(value) for value in die.groups()]))

macro_sizes = {}
for lef in os.environ["MACRO_LEFS"].split():
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
        macro_sizes[name] = (round(float(width) * dbu), round(float(height) * dbu))
for master, x, y, orient in re.findall(r"- \S+ (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", def_text):
    if master in macro_sizes:
        width, height = macro_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(macro_layer).insert(pya.Box(int(x), int(y), int(x) + width, int(y) + height))

# CONGESTED GCELLS
# Each gcell edge that the global router reports is drawn in one of three shades by how many
# tracks it is short.
entries = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report_text)
for congestion, x0, y0, x1, y1 in entries:
    level = min(int(congestion), 3) - 1
    box = pya.DBox(float(x0), float(y0), float(x1), float(y1)).enlarged(3.0, 3.0)
    top.shapes(levels[max(level, 0)]).insert(box)
print(f"congestion picture: {len(entries)} congested gcell edges")

# PICTURE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [(die_layer, "#000000", "#ffffff", 1), (macro_layer, "#606060", "#d0d0d0", 1),
          (levels[0], "#e0a000", "#e0a000", 0), (levels[1], "#e05000", "#e05000", 0), (levels[2], "#c00000", "#c00000", 0)]
for layer, frame, fill, pattern in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}@1"
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int(fill[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["OUTPUT_IMAGE"], 1600, 1200)
