# Fabric top level sign-off at the 1,333 MHz grade

include = ["signoff/noc_top.limits.toml", "signoff/noc_top.common.toml", "signoff/noc_top.power.toml", "signoff/noc_top_1333.modes.toml"]
design = "designs/noc_top_1333.json"

[files]
synth = "build/top/synth/noc_top.v"
def = "build/top/finish.def"
gds = "build/top/noc_top.gds"
