# Fabric top level sign-off after the policy lock ECO, at the 1,333 MHz grade

include = ["signoff/noc_top.limits.toml", "signoff/noc_top.common.toml", "signoff/noc_top_1333.modes.toml", "signoff/noc_top_eco.common.toml"]
design = "designs/noc_top_eco_1333.json"
