# Fabric top level sign-off at 1.2 GHz

include = ["signoff/noc_top.limits.toml", "signoff/noc_top.common.toml", "signoff/noc_top.power.toml", "signoff/noc_top.modes.toml"]
design = "designs/noc_top.json"

[files]
synth = "build/top/synth/noc_top.v"
def = "build/top/finish.def"
gds = "build/top/noc_top.gds"
