"""GDS of a level from its final DEF"""

import os
import re
import sys

import klayout.db as db

# KLayout resolves relative LEF paths from the DEF's folder, where the partition's abstract is not
# found: the reader then makes an empty cell, and mirrored copies land one width off (run 011).
level, build_dir = sys.argv[1], os.path.abspath(sys.argv[2])
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
final_dir = os.path.join(build_dir, "final")

# LEF views for the DEF reader
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for flavour in ("R", "L", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
for memory in ("fakeram7_64x256", "fakeregfile_64x64"):
    lef_files.append(os.path.join(platform, "lef", f"{memory}.lef"))
blocks = []
block_lefs = []
if level == "angolar_isu":
    partition_dir = os.path.join(os.path.dirname(build_dir), "issue_partition")
    block_lefs.append(os.path.join(partition_dir, "views", "issue_partition.lef"))
    lef_files.extend(block_lefs)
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

# Check that each block copy covers its outline at the DEF's place
# A block whose abstract the reader misses is placed as an empty cell, and mirrored copies then land
# one width off (run 011, before the paths were made absolute).
def_text = open(os.path.join(final_dir, f"{level}.def")).read()
for lef_file in block_lefs:
    lef_text = open(lef_file).read()
    name = re.search(r"^MACRO (\S+)", lef_text, flags=re.M).group(1)
    width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef_text).groups())
    wanted = sorted((int(x) / 1000, int(y) / 1000) for x, y in re.findall(
        rf"^\s*- \S+ {re.escape(name)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", def_text, flags=re.M))
    placed = sorted((round(box.left, 3), round(box.bottom, 3)) for box in
                    (instance.dcplx_trans * db.DBox(0, 0, width, height)
                     for instance in layout.cell(level).each_inst() if instance.cell.name == name))
    if not wanted or placed != wanted:
        sys.exit(f"merge: FAIL, copies of {name} at {placed}, the DEF places them at {wanted}")
    print(f"merge: {len(placed)} copies of {name} at their DEF places")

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
