# ==========================================================================
# gds.py : top DEF merged with cell and tile layouts
# ==========================================================================

import os
import sys

import pya

definition, tile_stream, stream = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["R", "L", "SL"]
srams = ["fakeram_256x128", "fakeram_256x64"]
tile_lef = os.path.abspath(os.path.join(os.path.dirname(tile_stream), "pst_tile.lef"))

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# LEF paths are given in full, since the technology's own are relative to
# the DEF's folder and vias would be lost without a warning.
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    + [os.path.join(platform, "lef", f"{sram}.lef") for sram in srams]
    + [tile_lef]
)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(definition, options)
top = layout.cell("pst_top")

# The SRAMs have no stream in the kit and keep their abstracts. Every other
# cell view is emptied and filled from the kit's and the tile's streams.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or cell.name in srams:
        continue
    cell.clear()
for flavour in flavours:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
layout.read(tile_stream)

# A tile missing from the LEF files is placed as an empty dummy, turned
# about its origin instead of its outline.
with open(definition) as source:
    for line in source:
        if line.startswith("DIEAREA"):
            numbers = [float(word) for word in line.replace("(", " ").replace(")", " ").split()[1:5]]
            break
units = 1000.0
die = pya.DBox(*(number / units for number in numbers))
for instance in top.each_inst():
    if instance.cell.name == "pst_tile" and not instance.dbbox().inside(die):
        sys.exit(f"{instance.cell.name} placed outside the die at {instance.dcplx_trans}")

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell("pst_top").copy_tree(top)

# The kit ships no stream of its fakeram macros, so they stay empty cells
# that sign-off treats as black boxes.
empty = [cell.name for cell in merged.each_cell()
         if cell.is_empty() and not cell.name.startswith("VIA_") and cell.name not in srams]
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty))}")

merged.write(stream)
print(f"wrote {stream}")
