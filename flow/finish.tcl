# ===========================================================================
# finish.tcl : fill, final database, parasitics and abstract
# ===========================================================================

source $::env(FLOW_DIR)/lib/stage.tcl
set ::clock_tree_built 1
open_stage route
set final $flow_out/final
file mkdir $final

# Fill and supplies
filler_placement $fill_cells
check_placement -verbose
global_connect

# The database and DEF come before extraction, which drops the router's
# patches.
write_db $final/$design_top.odb.partial
write_def $final/$design_top.def
write_verilog -remove_cells [physical_masters] $final/$design_top.v
write_abstract_lef {*}$abstract_args $final/$design_top.lef

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $final/$design_top.spef

# The kit has one RC set, so the same file serves the slow and fast
# corners. Read once, it annotated only the first corner.
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $final/$design_top.spef
}
write_sdc -no_timestamp $final/$design_top.sdc
step_done extraction

set seconds [expr {[clock seconds] - $::flow_start}]
report_stage final $final/final.rpt $seconds
file rename -force $final/$design_top.odb.partial $final/$design_top.odb
