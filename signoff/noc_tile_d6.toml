# Router tile sign-off of the VC_DEPTH 6 derivative at 1.2 GHz

include = ["signoff/noc_tile_d6.limits.toml", "signoff/noc_tile.common.toml"]
design = "designs/noc_tile_d6.json"

[files]
synth = "build/d6/tile/synth/noc_tile.v"
def = "build/d6/tile/finish.def"
gds = "build/d6/tile/noc_tile.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/noc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noc_tile_shift.sdc"]
