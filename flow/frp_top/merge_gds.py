# frp_top GDS merge

import os
import sys
import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
layout_def = os.environ["LAYOUT_DEF"]
layout_gds = os.environ["LAYOUT_GDS"]
port_gds = os.environ.get("PORT_GDS", "").split()

# Take the kit's layer map and reader settings
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config

# Read the routed top with every abstract that it places
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
lefs.append(os.environ["PORT_LEF"])
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.read_lef_with_def = False

# Draw each placed cell from its layout: the kit's cells, and the partitions' own GDS where it exists
# The SRAM stays an empty reference cell, as in the partition's GDS, because the memory's layout is merged at chip
# assembly. Its LEF is an abstract whose M4 pins stand 24 nm from its own supply stripes, which is no drawing of the
# memory and only breaks the M4 spacing rule if drawn.
cell_gds = [os.path.join(platform, "gds", name) for name in sorted(os.listdir(os.path.join(platform, "gds")))
            if name.startswith("asap7sc7p5t_28_") and not name.startswith("asap7sc7p5t_28_SRAM")]
config.macro_layout_files = cell_gds + port_gds
config.macro_resolution_mode = 0
options.lefdef_config = config

print(f"merge: reading {layout_def}")
layout = db.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# Fill each partition from its own GDS, whose cells take the place of the abstract's
# Rename the partition's generated via cells first. Both levels generate vias by rule under the same names, with other
# shapes: the partition's VIA45_1_7_58_58 on its 0.408 um straps has the 96 nm M4 pad of the SRAM's stripes, the top's
# on its spine pair a 24 nm one, and the partition's would overwrite the top's and touch the top's signal wires.
for path in port_gds:
    port = db.Layout()
    port.read(path)
    renamed = 0
    for cell in port.each_cell():
        if cell.name.startswith("VIA"):
            cell.name = f"{port.top_cell().name}_{cell.name}"
            renamed += 1
    renamed_path = os.path.join(os.path.dirname(os.path.abspath(layout_gds)), "merge_" + os.path.basename(path))
    port.write(renamed_path)
    port_options = db.LoadLayoutOptions()
    port_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(renamed_path, port_options)
    print(f"merge: read {path}, {renamed} via cells renamed")

# Keep the SRAM cells empty
srams = set()
for lef in os.environ["MACRO_LEFS"].split():
    with open(lef) as source:
        srams.update(line.split()[1] for line in source if line.startswith("MACRO "))
for cell in layout.each_cell():
    if cell.name in srams:
        cell.clear()
        print(f"merge: {cell.name} kept as an empty reference cell")

# Report what is left as an abstract
missing = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        missing.append(cell.name)
print(f"merge: top cell {top.name}, {layout.cells()} cells, from {len(cell_gds)} kit files and {len(port_gds)} partition files")
missing = [name for name in missing if name not in srams]
if missing:
    print(f"merge: {len(missing)} cells without a layout: {' '.join(sorted(missing)[:20])}")
if not port_gds:
    print("merge: the partitions are drawn from their abstract, which has pins and obstructions only")

layout.write(layout_gds)
print(f"merge: wrote {layout_gds}")
