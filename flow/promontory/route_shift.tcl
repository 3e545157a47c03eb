# ===========================================================================
# route_shift.tcl : hold repair of the shift mode on the global routes
# ===========================================================================
# The global route stage repairs the functional mode only. In shift the
# reset synchronizers are bypassed and rst_n is a timed input, so its path
# into the first synchronizer stage has a hold check that no earlier stage
# sees: P40's routed top missed it by 46.6 ps at SS, and the repair after
# the route then needs a detailed route of its own. This second session of
# the stage reads the stage's database with the shift constraints, repairs
# hold with the stage's margin on the global routes' parasitics, routes
# the changes globally and writes the database again.

source $::env(FLOW_DIR)/lib/stage.tcl
set ::clock_tree_built 1

open_stage groute shift
# The flow leaves the scan inputs free in its timing. In shift they are
# held at 1 again, as the shift constraints set them.
set_case_analysis 1 [get_ports $flow_free_inputs]
allow_vts $route_vts
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
# The upper layers' adjustments and the tile read as a standard cell, as
# the stage's first session and the repair after the route read them
block_hook before_repair_route

estimate_parasitics -global_routing
lassign [corner_slack ss min] hold_ss_before
lassign [corner_slack ff min] hold_ff_before
utl::info FLW 91 [format "Shift hold before repair: %.1f ps at SS, %.1f ps at FF" $hold_ss_before $hold_ff_before]
set cells_before [llength [[ord::get_db_block] getInsts]]

set global_route_args {}
if {[info exists route_rounds]} {
  set global_route_args [list -allow_congestion -congestion_iterations $route_rounds]
}
global_route -start_incremental {*}$global_route_args
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental {*}$global_route_args \
  -congestion_report_file $flow_out/groute/congestion_shift.rpt
check_placement -verbose
estimate_parasitics -global_routing
step_done shift_hold_repair

lassign [corner_slack ss min] hold_ss_after
lassign [corner_slack ff min] hold_ff_after
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
utl::info FLW 92 [format "Shift hold after repair: %.1f ps at SS, %.1f ps at FF, %d cells added" \
  $hold_ss_after $hold_ff_after $added]

set directory $flow_out/groute
report_stage groute_shift $directory/groute_shift.rpt [expr {[clock seconds] - $::flow_start}]
write_verilog $directory/$design_top.v
write_db $directory/$design_top.odb.partial
file rename -force $directory/$design_top.odb.partial $directory/$design_top.odb
