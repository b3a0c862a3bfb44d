import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ["BUILD_DIR"]
design = "motion_estimator"
vts = [vt[:-2] for vt in os.environ["SYNTH_VT"].split()]
srams = ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"]

# the layer map of the platform's technology, with absolute LEF paths so that the
# vias are found wherever the DEF lies
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in srams]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top_index = layout.cell(design).cell_index()

# cell views come from the kit's GDS; the SRAMs have none and stay black boxes
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in srams:
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
# no timestamps in the library and cell headers, so that a build repeats byte for byte
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
result.write(os.path.join(build, "6_final.gds"), options)
print(f"wrote {os.path.join(build, '6_final.gds')} with {result.cells()} cells")
sys.exit(1 if errors else 0)
