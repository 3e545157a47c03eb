# ===========================================================================
# correlator_tile.common.toml : shared part of the tile's sign-off configurations
# ===========================================================================
# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/correlator_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/correlator_tile.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets from the tile's place in the top
# ---------------------------------------------------------------------------
# West edge: 355 ps outside the top plus the top's port buffer and wire
[[timing.port]]
name     = ["sample_*"]
modes    = ["func"]
input_ns = [0.0, 0.420]

# East edge: 400 ps outside the top plus the top's wire to the east port
[[timing.port]]
name      = ["corr_*"]
modes     = ["func"]
output_ns = [0.0, 0.460]

# North edge: response port, registered in the top beside the SRAM strip
[[timing.port]]
name      = ["response_*"]
modes     = ["func"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]

# North edge: reset from the top's reset pipeline
[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.440]

# Scan and test ports, and every port while chains shift
[[timing.port]]
name       = ["scan_*", "test_mode"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drive and load at every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# The tile's reset is already synchronous, so it has no synchronizer for
# test_mode to bypass. The port keeps the scan interface alike at every level.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile has no reset synchronizer, so test_mode is read only at the top"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
