# GDS merge

import os
import re
import sys

import pya

# Level and folders from the command line (klayout -rd NAME=VALUE)
design = globals()["design"]
layout_dir = globals()["layout_dir"]
slice_dir = globals().get("slice_dir", "")

# Kit and platform files
kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_master = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef_paths = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(kit_dir, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit_dir, "sg13g2_sram", "lef", sram_master + ".lef"),
]
gds_paths = [
    os.path.join(kit_dir, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit_dir, "sg13g2_sram", "gds", sram_master + ".gds"),
]
layer_map = os.path.join(platform_dir, "sg13g2.map")

# The top places the slice by its abstract and takes its routed GDS
if design == "lualaba_vrs":
    lef_paths.append(os.path.join(slice_dir, "vrs_slice.lef"))
    gds_paths.append(os.path.join(slice_dir, "final.gds"))

# The kit's SRAM GDS holds a few of its bit-cell frame cells empty
allowed_empty = re.compile(r"RM_IHPSG13_2P_BITKIT_16x2_.*")

# Collect the cell layouts in one library. A block's GDS carries its own copies of the kit's cells, so a cell
# that is already there is kept and the copy skipped.
library = pya.Layout()
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_paths:
    print(f"gds: reading {path}")
    library.read(path, library_options)

# Read the routed design, with every placed cell taken from the library
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_paths
lefdef.read_lef_with_def = False
lefdef.map_file = layer_map
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = [library]
layout = pya.Layout()
def_path = os.path.join(layout_dir, "final.def")
print(f"gds: reading {def_path}")
layout.read(def_path, options)

# Every other cell must have a layout, or the GDS would pass with holes in it
top = layout.top_cell()
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_instances() == 0 and not allowed_empty.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    print(f"gds: cells without a layout: {' '.join(sorted(empty))}")
    sys.exit(1)

out_path = os.path.join(layout_dir, "final.gds")
layout.write(out_path)
print(f"gds: wrote {out_path}, top cell {top.name}, {len(top.called_cells())} cells")
