# ===========================================================================
# promontory.toml : sign-off configuration of the top level
# ===========================================================================
include  = ["signoff/promontory.limits.toml", "signoff/promontory.common.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/promontory/synth/promontory.v"
odb   = "build/promontory/final/promontory.odb"
gds   = "build/promontory/final/promontory.gds"

# The closed tile
[[macro]]
name = "correlator_tile"
lef  = "build/correlator_tile/final/correlator_tile.lef"
gds  = "build/correlator_tile/final/correlator_tile.gds"
lib  = { slow = "build/correlator_tile/views/correlator_tile_ss.lib", typical = "build/correlator_tile/views/correlator_tile_tt.lib", fast = "build/correlator_tile/views/correlator_tile_ff.lib" }
