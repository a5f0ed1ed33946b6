# ============================================================================
# stream.py    GDS of the routed block with the kit's cells
# ============================================================================
# klayout -zz -r flow/stream.py -rd def=FINAL.def -rd gds=OUT.gds -rd top=whitney_gmp

import os
import re
import sys

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
flavours = ["L", "R", "SL"]
# The variant's macros, as its design file names them
macros = os.environ.get("FLOW_MACROS", "").split()
if not macros:
    sys.exit("stream: FLOW_MACROS names no macro")

# The kit draws no SRAM: its fake macros stay empty cells, which sign-off
# takes as black boxes with their LEF pins.
empty_allowed = re.compile(r"^fake(ram|regfile)")

# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

# The technology's LEF paths count from the DEF's folder, so they are given
# here in full. A missed LEF would drop the vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    + [os.path.join(lef_dir, f"{macro}.lef") for macro in macros]
)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file := globals()["def"], options)
top_cell = layout.cell(top)

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The reader builds each master from its LEF. Those are emptied and filled
# again from the kit's GDS, while the vias keep their drawn shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
gds_dir = os.path.join(platform, "gds")
for flavour in flavours:
    layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# Only the design's tree goes out, without the library's unused cells.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)

errors = []
for cell in output.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        errors.append(f"{cell.name} has no layout in the kit's GDS")
    if cell.name != top and cell.parent_cells() == 0:
        errors.append(f"{cell.name} is placed nowhere")
if errors:
    for error in errors[:20]:
        print(f"stream: {error}", file=sys.stderr)
    sys.exit(1)

output.write(gds)
print(f"stream: {gds}, {sum(1 for _ in output.each_cell())} cells")
