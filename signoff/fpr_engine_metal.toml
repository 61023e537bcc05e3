# Quirpon-FPR readout engine sign-off, metal-only change on the spare-cell base

include = ["signoff/fpr_engine.limits.toml", "signoff/fpr_engine.common.toml"]

# The register file's revision 1.3, from the patched sources that make writes
design = "build/metal/design.json"

# The equivalence check compares against the patched RTL's synthesis
[files]
synth = "build/metal/synth.v"
odb = "build/metal/final.odb"
gds = "build/metal/final.gds"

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

# Spare-cell base
#
# The change only rewires spare cells and the nets that it touches, so every cell, fill cell and the top metal stay.
[frozen]
start = "build/spare/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopVia1", "TopMetal1"]
