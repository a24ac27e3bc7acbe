import fnmatch
import glob
import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
level = os.environ["LEVEL"]
final = os.path.join(os.environ["BUILD_DIR"], "final")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# absolute paths, because the technology's own LEF paths count from the folder of the DEF
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
)

# cell layouts come from the kit's GDS and the hardened blocks' own, and the cells stay instances; every macro is
# looked up by name, since the blocks' abstract LEFs name no layout of their own
block_layouts = os.environ.get("BLOCK_GDS", "").split()
libraries = []
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))) + block_layouts:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(os.path.join(final, f"{level}.def"), options)
top = layout.top_cell()
top.name = level

# a block's GDS brings its own copies of the kit's cells, which come in renamed; the same drawing goes back to its
# first name, so that the block's cell is drawn as in its own GDS
def drawing(cell):
    return (cell.bbox(), tuple(cell.shapes(index).size() for index in layout.layer_indexes()), cell.child_instances())


for copy in list(layout.each_cell()):
    name, _, number = copy.name.rpartition("$")
    original = layout.cell(name) if name and number.isdigit() else None
    if original is None or drawing(original) != drawing(copy):
        continue
    for parent_index in list(copy.each_parent_cell()):
        for instance in layout.cell(parent_index).each_inst():
            if instance.cell_index == copy.cell_index():
                instance.cell_index = original.cell_index()
    layout.delete_cell(copy.cell_index())

# a cell that fell back to its LEF has no layout; the SRAM models ship none, so their cells are left empty
known = set()
for library in libraries:
    known.update(cell.name for cell in library.each_cell())
used = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
empty = [name for name in used if any(fnmatch.fnmatch(name, pattern) for pattern in os.environ.get("EMPTY_CELLS", "").split())]
for name in empty:
    layout.cell(name).clear()
missing = sorted(name for name in used if name not in known and name not in empty and not name.startswith("VIA_"))
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, first {missing[:5]}")

# the via cells that the DEF reader makes carry generic names (VIA_VIA12), which would clash with those of another
# block in a chip's GDS, so they take the level's name in front; a block's own are renamed already
for cell in list(layout.each_cell()):
    if cell.name.startswith("VIA_"):
        cell.name = f"{level}_{cell.name}"

# no time stamps, so that a rebuild from the same database gives the same bytes
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(os.path.join(final, f"{level}.gds"), save_options)
print(f"gds: {level}.gds with {len(used)} cell masters, {top.child_instances()} instances")
