# ===========================================================================
# correlator_tile.toml : sign-off configuration of the correlator tile
# ===========================================================================
include = ["signoff/correlator_tile.limits.toml", "signoff/correlator_tile.common.toml"]
design  = "designs/correlator_tile.json"

# The top's [[macro]] entry names this GDS, the abstract beside it and the
# views in build/correlator_tile/views (correlator_tile_ss, _tt and _ff.lib).
[files]
synth = "build/correlator_tile/synth/correlator_tile.v"
odb   = "build/correlator_tile/final/correlator_tile.odb"
gds   = "build/correlator_tile/final/correlator_tile.gds"
