import glob
import os
import sys

import pya

design = "yaqui_dds"
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# lef paths are given whole, since relative ones count from the def's folder and the vias
# would be lost without an error
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(lef_dir, "fakeram_256x64.lef")]

layout = pya.Layout()
layout.read(os.path.join(results, "final.def"), options)
top_index = layout.cell(design).cell_index()

# cell views from the def are emptied and filled again from the kit's gds
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in sorted(glob.glob(os.path.join(gds_dir, "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

# the kit ships no gds for fakeram_256x64, so that cell alone may stay empty
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print("[ERROR] cell %s has no layout" % cell.name)
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print("[ERROR] orphan cell %s" % cell.name)
        errors += 1

merged.write(os.path.join(results, "final.gds"))
print("streamed %s with %d cells" % (os.path.join(results, "final.gds"), merged.cells()))
sys.exit(1 if errors else 0)
