# Fabric top level sign-off of the VC_DEPTH 6 derivative at 1.2 GHz

include = ["signoff/noc_top_d6.limits.toml", "signoff/noc_top.common.toml", "signoff/noc_top_d6.power.toml"]
design = "designs/noc_top_d6.json"

[files]
synth = "build/d6/top/synth/noc_top.v"
def = "build/d6/top/finish.def"
gds = "build/d6/top/noc_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/noc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noc_top_shift.sdc"]

# Hardened derivative tile, with the power of its own run
[[macro]]
name = "noc_tile"
lef = "build/d6/tile/views/noc_tile.lef"
gds = "build/d6/tile/noc_tile.gds"
lib = { slow = "build/d6/tile/views/noc_tile_slow.lib", typical = "build/d6/tile/views/noc_tile_typical.lib", fast = "build/d6/tile/views/noc_tile_fast.lib" }
report = "build/signoff/noc_tile_d6/report.json"
