# Quirpon-FPR readout engine sign-off, spare-cell base on the rebuilt-tree database

include = ["signoff/fpr_engine.limits.toml", "signoff/fpr_engine.common.toml"]
design = "design.json"

# Spare cells add no function, so the equivalence check compares against the frozen synthesis
[files]
synth = "build/flow/synth.v"
odb = "build/spare/final.odb"
gds = "build/spare/final.gds"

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

# Released rebuilt-tree database
#
# Spare cells and their ties go into free sites, and only their tie nets are routed, so every released cell, the
# clock tree and the logic stay.
[frozen]
start = "build/clock/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]

# A spare flop is a register that the netlist did not have, so the clock-tree and logic comparisons count it as added.
# Its clock, reset and inputs are tied low and its output is open, so it is no clock sink and changes no function.
except = ["spare_g*_flop_*"]
reason = "spare flops, held in reset with every input tied low and the output open"
