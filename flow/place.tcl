# ===========================================================================
# place.tcl : global placement, scan stitching, repair and legalization
# ===========================================================================

source $::env(FLOW_DIR)/lib/stage.tcl
open_stage floorplan
allow_vts $place_vts
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Pins follow a first placement of the cells, on their edges or in the
# block's own regions
global_placement -skip_io -density $place_density
if {![block_hook constrain_block_pins]} {
  constrain_pin_edges $pin_edges
}
place_pins \
  -hor_layers [dict get $pin_layers horizontal] \
  -ver_layers [dict get $pin_layers vertical]
step_done pins

# Timing-driven placement
global_placement -timing_driven -density $place_density
step_done global_placement

# Scan chains by location
file mkdir $flow_out/place
scan_stitch $scan_chains $scan_chain_limit scan_in scan_out $flow_out/place/scan_chains.txt

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
step_done repair_design

# Setup repair on ideal clocks, so that the tree starts near closure
repair_timing -setup -setup_margin 0 -repair_tns 100
step_done repair_timing

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
step_done detailed_placement

write_stage place
