# ===========================================================================
# eco.tcl : electrical fixes on the repaired database by flavour swaps
# ===========================================================================
# The repair reads a changed net on its Steiner tree, and its detailed
# route can then lay a longer wire: on P43 the wire from a placement buffer
# to a correlation output's port buffer (170 um, 45.2 fF) left 358.5 ps of
# slew at SS on the buffer's input, against the limit of 320 ps, after the
# repair had read it under. Each driver of a pin over the slew or
# capacitance limit takes the next faster flavour of its own cell, until
# the pin passes or the driver has the fastest allowed flavour. The
# flavours share outline, pins and metal, so no wire changes and the
# repair's last extraction serves both sessions.
#
# Setup misses that the repair's Steiner estimates hid are mended the same
# way (P46: repeaters that the repair put on long scan wires into the
# tiles read -32.3 ps at SS once routed, and seven of them in SLVT met
# setup again in a probe on the final database).
#
# Paths into a partition's input pins keep a wider margin, since its
# timing views carry none of the 5% derates that the constraints put on
# the partition's own cells and wires: the tile's SS view written with
# the derates and again with them set to 1 came out the same but for its
# name (probe on T13). On P46, u_tile0/rst_n read +29.8 ps at SS in the
# view, and flat timing read -3.4 ps at its held_first register. Of the
# 33.2 ps between them, 26.0 ps is the derate on the 301.8 ps data path
# and 219.9 ps clock path behind the pin; the rest is the pin's 90 ps
# edge, which the view's setup arc does not follow.
#
# One session a mode. The functional session swaps; the shift session sets
# the swaps back, reads its start figures, swaps again and checks them.
# Either fails where a worst slack falls below its floor or a total slack
# gets worse.

source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/view_pins.tcl
set ::clock_tree_built 1
set eco  $flow_out/eco
set mode $::env(FLOW_MODE)
set work $eco/$mode
file mkdir $work
set repair_spef $flow_out/repair/shift/$design_top.spef

if {$mode eq "func"} {
  open_stage repair $mode
} else {
  open_stage eco/func $mode
  # The flow leaves the scan inputs free; shift holds them at 1.
  set_case_analysis 1 [get_ports $flow_free_inputs]
}
# The kit has one RC set, so the same file serves the slow and fast
# corners. Read once, it annotates only the first corner.
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $repair_spef
}

proc flavour {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base vt]} {
    return {}
  }
  return [list $base $vt]
}

proc set_master {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $master_name]
}

proc electrical_report {} {
  tee -quiet -variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
  return $text
}

proc electrical_count {} {
  return [regexp -all -line {\(VIOLATED\)\s*$} [electrical_report]]
}

# Cells that drive a pin over its slew limit, or an output over its
# capacitance limit
proc violating_drivers {} {
  set drivers {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)[ \t]*$} [electrical_report]] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {![llength $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return [lsort -unique $drivers]
}

# Worst and total slack of every corner on both sides
proc slack_figures {} {
  set figures [dict create]
  foreach corner [dict keys $::timing_corners] {
    foreach {side label} {max setup min hold} {
      lassign [corner_slack $corner $side] worst total
      dict set figures ${label}_wns_${corner}_ps $worst
      dict set figures ${label}_tns_${corner}_ps $total
    }
  }
  return $figures
}

# A worst slack may not fall below the repair's margin, or below its start
# where the start already misses that margin; a total slack may not get
# worse.
proc timing_misses {start now} {
  set misses {}
  dict for {name value} $start {
    if {[string match *_tns_* $name]} {
      set floor $value
    } else {
      set margin [expr {[string match setup* $name] ? $::repair_setup_margin : $::repair_hold_margin}]
      set floor [expr {min($value, $margin)}]
    }
    if {[dict get $now $name] < $floor - 1e-3} {
      lappend misses [format "%s %.1f ps (floor %.1f ps)" $name [dict get $now $name] $floor]
    }
  }
  return $misses
}

# Cells on the given paths that may change flavour: registers, clock
# gates, macros and the clock network keep theirs
proc path_cells {path_ends} {
  set cells {}
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      lappend cells [$inst getName]
    }
  }
  return $cells
}

# Swap lists, one line a cell: instance, start master, swapped master, split
# at tabs, since a Tcl list loses the backslashes of escaped names
proc read_swaps {file} {
  set swaps {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    set fields [split $line \t]
    if {[llength $fields] == 3} {
      lappend swaps $fields
    }
  }
  close $handle
  return $swaps
}

if {$mode eq "func"} {
  set start [slack_figures]
  set electrical_start [electrical_count]
  tee -quiet -file $work/electrical_start.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

  # Start master and present master of each swapped cell
  set swapped [dict create]
  set left {}
  for {set round 1} {$round < [llength $eco_vts]} {incr round} {
    set drivers [violating_drivers]
    if {![llength $drivers]} break
    set changed 0
    foreach name $drivers {
      set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
      lassign [flavour $master] base vt
      set rank [lsearch $eco_vts $vt]
      if {$rank < 0 || $rank == [llength $eco_vts] - 1} {
        lappend left $name
        continue
      }
      set to ${base}_ASAP7_75t_[lindex $eco_vts [expr {$rank + 1}]]
      if {![dict exists $swapped $name]} {
        dict set swapped $name from $master
      }
      dict set swapped $name to $to
      set_master $name $to
      utl::info FLW 110 "Round $round: $name $master to $to"
      set changed 1
    }
    if {!$changed} break
  }
  # Setup at the slow corner: each cell on the worst path to an endpoint
  # under eco_setup_margin, or to an input pin of eco_view_master under
  # eco_view_setup_margin, takes the next faster flavour, a round at a
  # time, while either misses its margin.
  if {[info exists eco_setup_margin]} {
    set corner [lindex [dict keys $timing_corners] 0]
    set view_pins {}
    if {[info exists eco_view_master]} {
      set view_pins [master_input_pins $eco_view_master]
      utl::info FLW 116 [format "%d input pins of %s keep %.1f ps of setup at %s" \
        [llength $view_pins] $eco_view_master $eco_view_setup_margin $corner]
    }
    for {set round 1} {$round <= 4} {incr round} {
      set worst_before [lindex [corner_slack $corner max] 0]
      # A search frees the paths of the one before it, so each search's
      # cells are taken before the next
      set candidates [path_cells [find_timing_paths -path_delay max -corner $corner \
                        -group_path_count 200 -endpoint_path_count 1 -slack_max $eco_setup_margin]]
      if {[llength $view_pins]} {
        lappend candidates {*}[path_cells [find_timing_paths -path_delay max -corner $corner \
                                 -to $view_pins -group_path_count 1000 -endpoint_path_count 1 \
                                 -slack_max $eco_view_setup_margin]]
        set view_before [pins_worst_slack $corner $view_pins]
      }
      set changed 0
      foreach name [lsort -unique $candidates] {
        set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
        lassign [flavour $master] base vt
        set rank [lsearch $eco_vts $vt]
        if {$rank < 0 || $rank == [llength $eco_vts] - 1} continue
        set to ${base}_ASAP7_75t_[lindex $eco_vts [expr {$rank + 1}]]
        if {![dict exists $swapped $name]} {
          dict set swapped $name from $master
        }
        dict set swapped $name to $to
        set_master $name $to
        utl::info FLW 114 "Setup round $round: $name $master to $to"
        incr changed
      }
      set worst_after [lindex [corner_slack $corner max] 0]
      utl::info FLW 115 [format "Setup round %d: %d swaps, worst slack %.1f to %.1f ps at %s" \
        $round $changed $worst_before $worst_after $corner]
      set view_met 1
      if {[llength $view_pins]} {
        set view_after [pins_worst_slack $corner $view_pins]
        utl::info FLW 117 [format "Setup round %d: worst slack at the input pins of %s %.1f to %.1f ps" \
          $round $eco_view_master $view_before $view_after]
        set view_met [expr {$view_after >= $eco_view_setup_margin}]
      }
      if {!$changed || ($worst_after >= $eco_setup_margin && $view_met)} break
    }
  }

  set swaps {}
  dict for {name masters} $swapped {
    lappend swaps [list $name [dict get $masters from] [dict get $masters to]]
  }
} else {
  set swaps [read_swaps $eco/func/swaps.tsv]
  foreach swap $swaps {
    lassign $swap name from to
    set_master $name $from
  }
  set start [slack_figures]
  set electrical_start [electrical_count]
  foreach swap $swaps {
    lassign $swap name from to
    set_master $name $to
  }
}

set after [slack_figures]
set electrical_after [electrical_count]
tee -quiet -file $work/electrical_after.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set lines {}
lappend lines [format "%-22s %12s %12s" $mode start swapped]
dict for {name value} $start {
  lappend lines [format "%-22s %12.1f %12.1f" $name $value [dict get $after $name]]
}
lappend lines [format "%-22s %12d %12d" electrical_violations $electrical_start $electrical_after]
if {$mode eq "func" && [llength $left]} {
  lappend lines "Drivers already at the fastest flavour: [join [lsort -unique $left] { }]"
}
lappend lines ""
foreach swap $swaps {
  lappend lines [join $swap "  "]
}
set handle [open $work/figures.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

set misses [timing_misses $start $after]
if {[llength $misses]} {
  utl::error FLW 111 "The swaps in $mode break the timing floors: [join $misses {; }]"
}
if {$electrical_after > $electrical_start} {
  utl::error FLW 112 "$electrical_after electrical violations in $mode after the swaps, $electrical_start before."
}
if {$electrical_after > 0} {
  utl::warn FLW 113 "$electrical_after electrical violations in $mode remain after the swaps; see $work/electrical_after.rpt."
}

set handle [open $work/swaps.tsv w]
foreach swap $swaps {
  puts $handle [join $swap \t]
}
close $handle
set output [expr {$mode eq "func" ? "$work/$design_top.odb" : "$eco/$design_top.odb"}]
write_db $output.partial
report_stage eco_$mode $work/eco.rpt [expr {[clock seconds] - $::flow_start}]
file rename -force $output.partial $output
