# ===========================================================================
# stage.tcl : opening and writing a stage's database
# ===========================================================================

set flow_block $::env(FLOW_BLOCK)
set flow_out   $::env(FLOW_OUT)
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/constraints.tcl
source $::env(FLOW_DIR)/lib/reports.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/pins.tcl
source $::env(FLOW_DIR)/$flow_block/setup.tcl
source $kit_platform/liberty_suppressions.tcl

# The kit's fast XOR and half-adder views have other arc groups than the
# slow ones; OpenSTA keeps the slow corner's and says so once a cell.
suppress_message STA 1111

set_thread_count $::env(THREADS)
set flow_start [clock seconds]

# Elapsed time at the end of each step, for the stage's log
proc step_done {name} {
  utl::info FLW 3 [format "Step %-24s done at %5d s" $name [expr {[clock seconds] - $::flow_start}]]
}

# A block's own step at a named point of the flow, where its setup or one
# of its files defines a procedure of that name; 1 if it ran.
proc block_hook {name} {
  if {![llength [info procs ::$name]]} {
    return 0
  }
  ::$name
  return 1
}

proc stage_database {stage} {
  return $::flow_out/$stage/$::design_top.odb
}

# Timing views of a block's hard macros at one corner, where it has any
proc read_macro_liberty {corner} {
  if {[info exists ::macro_liberty]} {
    foreach library [dict get $::macro_liberty $corner] {
      read_liberty -corner $corner $library
    }
  }
}

# Timing views of every corner and the database of an earlier stage
proc open_stage {stage {mode func}} {
  define_corners {*}[dict keys $::timing_corners]
  dict for {name letter} $::timing_corners {
    foreach library [kit_liberty $letter $::kit_vts] {
      read_liberty -corner $name $library
    }
    read_macro_liberty $name
  }
  read_db [stage_database $stage]
  read_constraints $mode
  block_hook after_constraints
  read_kit_rc ""
  set_dont_use $::dont_use_cells
}

# Only the named flavours are free for sizing and buffering
proc allow_vts {vts} {
  foreach vt {R L SL} {
    if {$vt ni $vts} {
      set_dont_use [get_lib_cells *_ASAP7_75t_$vt]
    }
  }
}

# Database, netlist and reports of a finished stage
proc write_stage {stage} {
  set directory $::flow_out/$stage
  file mkdir $directory
  set seconds [expr {[clock seconds] - $::flow_start}]
  report_stage $stage $directory/$stage.rpt $seconds
  write_verilog $directory/$::design_top.v
  write_db $directory/$::design_top.odb.partial
  file rename -force $directory/$::design_top.odb.partial $directory/$::design_top.odb
}
