# ===========================================================================
# route.tcl : global routing with repair, then detailed routing
# ===========================================================================

source $::env(FLOW_DIR)/lib/stage.tcl
set ::clock_tree_built 1

if {$::env(FLOW_ROUTE) eq "global"} {
  open_stage cts
  allow_vts $route_vts
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
  file mkdir $flow_out/groute

  block_hook before_global_route
  global_route -verbose -congestion_report_file $flow_out/groute/congestion.rpt
  step_done global_route

  # Repair with the routes' parasitics, rerouting only what moved. A block
  # whose global route leaves overflow sets route_repair to 0 and keeps the
  # repairs of its clock tree stage, since each net a repair changes is
  # then rerouted through the router's overflow count over the whole grid.
  if {$route_repair} {
    estimate_parasitics -global_routing
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $flow_out/groute/congestion_design.rpt
    # Setup repair on routed parasitics is slow, so the clock tree stage
    # leaves a margin and this one repairs setup only when the block asks.
    estimate_parasitics -global_routing
    if {$route_setup_repair} {
      repair_timing -setup -setup_margin 0 -repair_tns 100
    }
    repair_timing -hold -hold_margin $route_hold_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $flow_out/groute/congestion_timing.rpt
  }
  check_placement -verbose
  estimate_parasitics -global_routing
  step_done repair

  write_stage groute
} else {
  open_stage groute
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  file mkdir $flow_out/route

  detailed_route -output_drc $flow_out/route/drc.rpt \
    -droute_end_iter $route_iterations -verbose 1
  step_done detailed_route

  write_stage route
}
