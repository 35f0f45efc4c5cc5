import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = os.environ["DESIGN"]
memories = set(os.environ["MACROS"].split())

# the technology's reader options, with the LEF files by full path: the technology file names them
# relative to the DEF's folder, and a DEF read from elsewhere would lose its vias with only a warning
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
] + [os.path.join(platform, "lef", f"{memory}.lef") for memory in sorted(memories)]

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(design)

# cells drawn from their LEF views are emptied, vias kept, and filled from the platform's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# the design's tree alone, without the library's unused cells
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(layout.cell(design))

# the memories have no layout and stay empty cells, which sign-off reads as black boxes by their LEF pins
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
        if cell.name in memories:
            print(f"empty memory cell {cell.name}")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
merged.write(os.environ["GDS_FILE"])
print(f"wrote {os.environ['GDS_FILE']}: {sum(1 for _ in merged.each_cell())} cells")
