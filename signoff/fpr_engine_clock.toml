# Quirpon-FPR readout engine sign-off, rebuilt-tree database with the updated kit

include = ["signoff/fpr_engine.limits.toml", "signoff/fpr_engine.common.toml"]
design = "design.json"

# The rebuilt tree changes buffers only, so the equivalence check compares against the frozen synthesis
[files]
synth = "build/flow/synth.v"
odb = "build/clock/final.odb"
gds = "build/clock/final.gds"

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

# Released area-recovered database
#
# The tree's buffers are removed and rebuilt, and new buffers are legalized, so the clock tree and the placement are
# not kept.
[frozen]
start = "build/area/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
