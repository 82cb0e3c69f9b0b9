# ============================================================================
# layout_image.py : picture of a merged GDS with SRAMs drawn
# ============================================================================
# Usage: python layout_image.py GDS SRAM_LEF OUT.png [WIDTH_PIXELS]
#
# The SRAM's GDS is an empty cell, so its outline is taken from the SIZE of
# its LEF and drawn on a layer of its own. Layers above M3 are left out,
# because the M4 to M9 straps and wires would hide the cells.

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, lef_path, out_path = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 600

# SRAM outline
macros = {}
name = None
with open(lef_path) as lef:
    for line in lef:
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
        if match and name:
            macros[name] = (float(match.group(1)), float(match.group(2)))
if not macros:
    sys.exit(f"layout_image: no MACRO with a SIZE in {lef_path}")

layout = db.Layout()
layout.read(gds_path)
sram_layer = layout.layer(db.LayerInfo(200, 0, "SRAM"))
drawn = 0
for macro, (size_x, size_y) in macros.items():
    cell = layout.cell(macro)
    if cell is None:
        continue
    cell.shapes(sram_layer).insert(db.DBox(0, 0, size_x, size_y))
    drawn += 1
if drawn == 0:
    sys.exit(f"layout_image: none of {sorted(macros)} is in {gds_path}")

# Layers and colours
shown = [
    ((200, 0), 0x6fa8dc, 0x3d6fa8, 0),   # SRAM outline
    ((19, 0),  0xe06060, 0xe06060, 0),   # M1, the cells
    ((20, 0),  0x50b050, 0x50b050, 0),   # M2
    ((30, 0),  0xd0a020, 0xd0a020, 0),   # M3
]

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.clear_layers()
for (layer, datatype), frame, fill, dither in shown:
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(out_path, width, height)
print(f"layout_image: {out_path} {width}x{height}, {drawn} SRAM outline(s) drawn")
