# ===========================================================================
# promontory.leakage.toml : sign-off of the top's leakage recovery
# ===========================================================================
include  = ["signoff/promontory.limits.toml", "signoff/promontory.common.toml"]
design   = "design.json"
patience = 4

# The swaps change no function, so the final netlist is still proved equal
# to the top's own synthesis.
[files]
synth = "build/promontory/synth/promontory.v"
odb   = "build/promontory/leakage/promontory.odb"
gds   = "build/promontory/leakage/promontory.gds"

# The tile's leakage recovery, which the top ships with
[[macro]]
name = "correlator_tile"
lef  = "build/correlator_tile/leakage/correlator_tile.lef"
gds  = "build/correlator_tile/leakage/correlator_tile.gds"
lib  = { slow = "build/correlator_tile/leakage/views/correlator_tile_ss.lib", typical = "build/correlator_tile/leakage/views/correlator_tile_tt.lib", fast = "build/correlator_tile/leakage/views/correlator_tile_ff.lib" }

# ---------------------------------------------------------------------------
# Frozen
# ---------------------------------------------------------------------------
# Every flavour of a cell has the same outline, pins and metal, so a swap
# leaves the placement and every wire of the closed top as they were. The
# clock tree's drivers keep their flavour.
[frozen]
start  = "build/promontory/final/promontory.odb"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "threshold-voltage swaps on the closed top, with fill placed again to match the new implants"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------
# TT leakage of the closed top's sign-off run (P47, 1.06057 mW), which the
# swapped top must stay below
[[goal]]
figure = "leakage_power_mw"
max    = 1.0605
