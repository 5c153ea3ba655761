# UPDATED KIT
# scripts/kit_update.py writes the kit update from the installed kit: Liberty
# without the banned cells, and extraction rules with the raised wire
# capacitance. Both RC corners take the same rules, as in the installed kit.
[[corner]]
name = "SS"
role = "slow"
rc = "max"
lib = ["build/kit_update/lib/*_SS_*.lib"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rc = "nom"
lib = ["build/kit_update/lib/*_TT_*.lib"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rc = "min"
lib = ["build/kit_update/lib/*_FF_*.lib"]
rcx = "build/kit_update/rcx_patterns.rules"
