# Fabric top level sign-off after the policy lock ECO, at 1.2 GHz

include = ["signoff/noc_top.limits.toml", "signoff/noc_top.common.toml", "signoff/noc_top.modes.toml", "signoff/noc_top_eco.common.toml"]
design = "designs/noc_top_eco.json"
