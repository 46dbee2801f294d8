# Stream a routed DEF with the layouts of its cells and macros

import glob
import os
import re
import sys

import klayout.db as db

platform_dir = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
output = os.environ["OUTPUT"]
macro_lefs = os.environ.get("MACRO_LEFS", "").split()
macro_gds = os.environ.get("MACRO_GDS", "").split()


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


# Technology and layer map, read where the platform keeps them
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
layer_maps = glob.glob(os.path.join(platform_dir, "*.map"))
if layer_maps:
    config.map_file = layer_maps[0]

# The LEF paths in the technology count from the DEF's folder, which would drop the vias
# of a DEF streamed from elsewhere, so every LEF is named here by its full path.
lefs = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.abspath(path) for path in macro_lefs]
for path in lefs:
    if not os.path.isfile(path):
        fail(f"no LEF {path}")
config.lef_files = lefs
config.read_lef_with_def = False

# Cells and macros come in as empty cells of their names, to be filled from their GDS.
config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    fail(f"{def_file} has {len(top)} top cells")
design = top[0].name

for cell in layout.each_cell():
    if cell.cell_index() != top[0].cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Cell layouts, then the macros' own
streams = sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds")))
streams = [path for path in streams if "_SRAM_" not in path]
streams += [os.path.abspath(path) for path in macro_gds]
for path in streams:
    if not os.path.isfile(path):
        fail(f"no GDS {path}")
    print(f"reading {path}")
    layout.read(path)

# Macros that have a LEF and no GDS stay empty under their own names.
macro_names = set()
for path in macro_lefs:
    with open(path) as lef:
        macro_names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
with_layout = set()
for path in macro_gds:
    stream = db.Layout()
    stream.read(path)
    with_layout.update(cell.name for cell in stream.each_cell())
allowed_empty = macro_names - with_layout

# Only the design's own tree goes out.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

missing = []
for cell in result.each_cell():
    if cell.name == design or not cell.is_empty():
        continue
    if cell.name in allowed_empty:
        print(f"{cell.name} has no layout and stays an empty cell")
    else:
        missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(sorted(missing))}")

for cell in result.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        fail(f"cell {cell.name} is placed nowhere")

# No time stamps, so that the same layout always gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(output, save_options)
print(f"wrote {output}: {design}, {result.cells()} cells")
