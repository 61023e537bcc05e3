# GDS stream
#
# Run as: klayout -zz -r flow/stream.py -rd in_def=DEF -rd out_gds=GDS

import os
import re
import sys

import pya

design = "fpr_engine"
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_names = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
]

# Give the DEF reader every LEF by its full path
#
# The technology file names no LEF, and a relative path would count from the DEF's folder. Without the LEFs the
# routed vias are lost with a warning only.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit_dir, "sg13g2_sram", "lef", name + ".lef") for name in sram_names]
options.lefdef_config.read_lef_with_def = False

# Read the routed design
print(f"stream: reading {in_def}")
layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)

# Replace the LEF abstracts by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in [os.path.join(kit_dir, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(kit_dir, "sg13g2_sram", "gds", name + ".gds") for name in sram_names
]:
    print(f"stream: merging {gds}")
    layout.read(gds)

# Copy the design's tree alone
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

# Stop on a cell that has no layout
#
# The macros' bit-cell kits hold a few cells that are empty by design.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name)]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    print(f"stream: {len(empty)} cells without layout ({', '.join(empty[:5])}), {len(orphans)} orphans")
    sys.exit(1)

# Draw every pin shape on its metal's drawing layer too
#
# The kit's pin rule wants each pin shape (datatype 2) enclosed by drawn metal (datatype 0).
drawn = 0
for info in list(result.layer_infos()):
    if info.datatype != 2:
        continue
    pins = result_top.shapes(result.layer(info.layer, 2))
    metal = result.layer(info.layer, 0)
    region = pya.Region(pins) - pya.Region(result_top.shapes(metal))
    if not region.is_empty():
        result_top.shapes(metal).insert(region)
        drawn += region.count()
print(f"stream: {drawn} pin shapes drawn on their metal")

result.write(out_gds)
print(f"stream: wrote {out_gds}, {sum(1 for _ in result.each_cell())} cells")
