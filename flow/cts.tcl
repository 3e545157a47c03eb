# ===========================================================================
# cts.tcl : clock tree and timing repair at both corners
# ===========================================================================

source $::env(FLOW_DIR)/lib/stage.tcl
open_stage place
allow_vts $cts_vts
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Clock tree
source $::env(FLOW_DIR)/$flow_block/clock.tcl
repair_clock_inverters
clock_tree_synthesis {*}$cts_args
# A block's own work on the built tree, where its clock settings give one
block_hook after_clock_tree
detailed_placement
step_done clock_tree

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
read_constraints func
block_hook after_constraints
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Timing repair with the slow and fast corners loaded
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
step_done repair_setup
repair_timing -hold -hold_margin $hold_margin
step_done repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage cts
