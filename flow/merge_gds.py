"""GDS of a level from its final DEF"""

import os
import sys

import klayout.db as db

level, build_dir = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
final_dir = os.path.join(build_dir, "final")

# LEF views for the DEF reader
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for flavour in ("R", "L", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
for memory in ("fakeram7_64x256", "fakeregfile_64x64"):
    lef_files.append(os.path.join(platform, "lef", f"{memory}.lef"))
blocks = []
if level == "angolar_isu":
    partition_dir = os.path.join(os.path.dirname(build_dir), "issue_partition")
    lef_files.append(os.path.join(partition_dir, "views", "issue_partition.lef"))
    blocks.append(os.path.join(partition_dir, "final", "issue_partition.gds"))

# Read the DEF with the platform's layer map
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(os.path.join(final_dir, f"{level}.def"), options)
print(f"merge: read {level}.def with {len(lef_files)} LEF files")

# Put the cells' and blocks' own layout in place of their abstracts
# The SRAM models have no layout, so those cells stay as the LEF draws them.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for flavour in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"), merge)
for block in blocks:
    layout.read(block, merge)
    print(f"merge: took {os.path.basename(block)}")

top = layout.cell(level)
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        layout.delete_cell(cell.cell_index())

output = os.path.join(final_dir, f"{level}.gds")
layout.write(output)
print(f"merge: wrote {output}")
