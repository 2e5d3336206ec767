# GDS of the routed block: the DEF's wires and the cells' own layouts,
# merged by KLayout (klayout -zz -r flow/gds.py, DEF and GDS in the environment)

import glob
import os

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]

# Reader options of the platform's technology, with our own LEF list. The
# technology file names its LEF relative to the DEF, which breaks for a DEF
# outside the flow's folders, so every path is given in full here.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(platform, "lef", "fakeram_256x128.lef")]
config.read_lef_with_def = False

# Cell layouts
# The standard cells come from their GDS. The RAM has no layout in the
# platform, so it keeps the outline, pins and blockages of its LEF.
libraries = []
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    raise SystemExit("expected one top cell, found %d" % len(top))

# Every cell placed in the DEF must have geometry, except the RAM
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("fakeram") and cell.name != top[0].name]
if empty:
    raise SystemExit("cells without layout: %s" % ", ".join(sorted(empty)[:10]))

layout.write(gds_file)
print("wrote %s: %d cells, top %s" % (gds_file, layout.cells(), top[0].name))
