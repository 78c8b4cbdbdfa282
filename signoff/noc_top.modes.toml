# Fabric top level modes and tile view at 1.2 GHz, shared by the base and the ECO

# Modes
[[mode]]
name = "func"
sdc = ["constraints/noc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noc_top_shift.sdc"]

# Hardened tile, with the power of its own run at the same clock
# Named, since without it the command took the tile run that ended last, which was once the
# grade's.
[[macro]]
name = "noc_tile"
lef = "build/tile/views/noc_tile.lef"
gds = "build/tile/noc_tile.gds"
lib = { slow = "build/tile/views/noc_tile_slow.lib", typical = "build/tile/views/noc_tile_typical.lib", fast = "build/tile/views/noc_tile_fast.lib" }
report = "build/signoff/noc_tile/report.json"
