import os

import pya

# READER SETTINGS
# The platform's technology file gives the layer map of the LEF/DEF reader. The LEF files are
# given with full paths, since the reader looks for relative ones beside the DEF and otherwise
# places the SRAM as a dummy of unknown size. Every cell is taken from the kit's GDS rather than
# drawn from its LEF.
technology = pya.Technology()
technology.load(os.environ["TECH_FILE"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
config.read_lef_with_def = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False

cells = pya.Layout()
for gds in os.environ["CELL_GDS"].split():
    cells.read(gds)
config.macro_layouts = [cells]
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(os.environ["INPUT_DEF"], options)
top = layout.top_cell()
top.name = os.environ["DESIGN_TOP"]

# MISSING CELLS
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()})
if empty:
    raise SystemExit(f"stream_gds: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

# PIN SHAPES
# The block pins are written on the pin datatype only. They are copied to the drawing datatype of
# the same metal, so that the decks count them as metal and the chip's wires can land on them.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 16 and 67 <= info.layer <= 72:
        drawing = layout.layer(info.layer, 20)
        for shape in top.shapes(index).each():
            top.shapes(drawing).insert(shape)
            copied += 1

# WRITE
# Without timestamps the GDS repeats byte for byte from the same DEF.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(os.environ["OUTPUT_GDS"], save_options)
print(f"stream_gds: {top.name}, {top.child_instances()} instances, {copied} pin shapes copied to drawing")
