#!/usr/bin/env python3
"""Write the two layouts on which scripts/antenna_gds.sh is tried: an SRAM alone, and the same SRAM with a wire.

Usage: klayout -b -r scripts/antenna_selftest.py -rd out_dir=DIR

Both are written at run time from the kit's layout of RM_IHPSG13_1P_256x48_c2_bm_bist, which stays in the kit:
- DIR/sram.gds, the macro alone, where each input carries only the macro's own wire;
- DIR/sram_wire.gds, the macro with a Metal2 wire of 0.26 x 200 um (52 um2) on its input A_DIN[18], with no driver
  or diode. The pin's gate area is 0.20085 um2 (the macro's LEF), so the wire alone gives a Metal2 ratio near 259,
  over the kit's limit of 200.
"""
import os

import klayout.db as db  # noqa: F401  (run inside klayout, where pya is the same module)

out_dir = globals().get("out_dir")
if not out_dir:
    raise SystemExit("antenna_selftest: out_dir is not set")
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
source = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/gds", name + ".gds")
os.makedirs(out_dir, exist_ok=True)

layout = db.Layout()
layout.read(source)
top = layout.cell(name)
if top is None:
    raise SystemExit(f"antenna_selftest: {source} has no cell {name}")
layout.write(os.path.join(out_dir, "sram.gds"))

# A_DIN[18] is the Metal2 rectangle (205.61, 0) to (205.87, 0.26) um on the macro's lower edge (the macro's LEF)
metal2 = layout.layer(10, 0)
top.shapes(metal2).insert(db.DBox(205.61, -200.0, 205.87, 0.26))
layout.write(os.path.join(out_dir, "sram_wire.gds"))
print(f"antenna_selftest: wrote sram.gds and sram_wire.gds in {out_dir}")
