# Quirpon-FPR readout engine sign-off, area-recovered database with the updated kit

include = [
  "signoff/fpr_engine.limits.toml",
  "signoff/fpr_engine.common.toml",
  "signoff/fpr_engine_area.removed.toml",
]
design = "design.json"

# Shared ties change constants only, so the equivalence check compares against the frozen synthesis
[files]
synth = "build/flow/synth.v"
odb = "build/area/final.odb"
gds = "build/area/final.gds"

# Updated standard-cell views and extraction rules, written by eco/kit_update.py
[[corner]]
name = "slow_1p08V_125C"
lib = "build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit/IHP_rcx_patterns.rules"

# Released ECO database
#
# The removed ties are listed in the included file, which make area_except writes.
[frozen]
start = "build/eco/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
