# Router tile sign-off at 1.2 GHz

include = ["signoff/noc_tile.limits.toml", "signoff/noc_tile.common.toml"]
design = "designs/noc_tile.json"

[files]
synth = "build/tile/synth/noc_tile.v"
def = "build/tile/finish.def"
gds = "build/tile/noc_tile.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/noc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noc_tile_shift.sdc"]
