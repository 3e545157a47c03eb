# ===========================================================================
# correlator_tile.leakage.toml : sign-off of the tile's leakage recovery
# ===========================================================================
include = ["signoff/correlator_tile.limits.toml", "signoff/correlator_tile.common.toml"]
design  = "designs/correlator_tile.json"

# The swaps change no function, so the final netlist is still proved equal
# to the tile's own synthesis.
[files]
synth = "build/correlator_tile/synth/correlator_tile.v"
odb   = "build/correlator_tile/leakage/correlator_tile.odb"
gds   = "build/correlator_tile/leakage/correlator_tile.gds"

# ---------------------------------------------------------------------------
# Frozen
# ---------------------------------------------------------------------------
# Every flavour of a cell has the same outline, pins and metal, so a swap
# leaves the placement and every wire of the closed tile as they were. The
# clock tree's drivers keep their flavour, and only its dummy loads change.
[frozen]
start  = "build/correlator_tile/final/correlator_tile.odb"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]
reason = "threshold-voltage swaps on the closed tile, with fill placed again to match the new implants"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------
# TT leakage of the closed tile's sign-off run, which the swapped tile must
# stay below
[[goal]]
figure = "leakage_power_mw"
max    = 0.01567
