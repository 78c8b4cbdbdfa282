# Router tile sign-off at the 1,333 MHz grade

include = ["signoff/noc_tile.limits.toml", "signoff/noc_tile.common.toml"]
design = "designs/noc_tile_1333.json"

[files]
synth = "build/tile/synth/noc_tile.v"
def = "build/tile/finish.def"
gds = "build/tile/noc_tile.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/noc_tile_func.sdc"]
vars = { FAB_PERIOD_PS = "750" }

[[mode]]
name = "shift"
sdc = ["constraints/noc_tile_shift.sdc"]
vars = { FAB_PERIOD_PS = "750" }
