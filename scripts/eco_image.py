# ============================================================================
# eco_image.py : picture of the ECO'd top with its new cells marked
# ============================================================================
# Usage: python eco_image.py GDS SRAM_LEF DEF OUT.png WIDTH_PIXELS CELL_LEF...
#
# The picture is that of layout_image.py, with every cell that the ECO
# added marked by a white square of 2 um, because a cell of 0.3 to 1.3 um
# would take less than a pixel.

import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, sram_lef, def_path, out_path, width = sys.argv[1:6]
cell_lefs = sys.argv[6:]
width = int(width)
mark_um = 2.0

# Cell sizes
sizes = {}
for path in [sram_lef] + cell_lefs:
    name = None
    with open(path) as lef:
        for line in lef:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))

# New cells: the ECO's own names and the registers of revision B
units = None
added = []
with open(def_path) as def_file:
    for line in def_file:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            name, master, x, y = match.groups()
            if name.startswith("revb_eco") or (name.startswith("u_counters.") and "corrected" in name):
                added.append((name, master, int(x), int(y)))
if units is None or not added:
    sys.exit(f"eco_image: no units or no added cell in {def_path}")
missing = sorted({master for _, master, _, _ in added if master not in sizes})
if missing:
    sys.exit(f"eco_image: no SIZE for {missing[:3]}")

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
sram_layer = layout.layer(db.LayerInfo(200, 0, "SRAM"))
mark_layer = layout.layer(db.LayerInfo(201, 0, "ECO"))
for macro, (size_x, size_y) in sizes.items():
    cell = layout.cell(macro)
    if cell is not None and macro.startswith("fakeram"):
        cell.shapes(sram_layer).insert(db.DBox(0, 0, size_x, size_y))
for name, master, x, y in added:
    size_x, size_y = sizes[master]
    centre_x = x / units + size_x / 2
    centre_y = y / units + size_y / 2
    half = mark_um / 2
    top.shapes(mark_layer).insert(db.DBox(centre_x - half, centre_y - half, centre_x + half, centre_y + half))

shown = [
    ((200, 0), 0x6fa8dc, 0x3d6fa8, 0),   # SRAM outline
    ((19, 0),  0x904040, 0x904040, 0),   # M1, the cells
    ((20, 0),  0x407040, 0x407040, 0),   # M2
    ((30, 0),  0x806820, 0x806820, 0),   # M3
    ((201, 0), 0xffffff, 0xffffff, 0),   # cells added by the ECO
]

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.create_layout(True)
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
print(f"eco_image: {out_path} {width}x{height}, {len(added)} added cells marked")
