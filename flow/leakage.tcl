# ===========================================================================
# leakage.tcl : threshold-voltage swaps on a finished block
# ===========================================================================

source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/view_pins.tcl
set ::clock_tree_built 1
set leakage $flow_out/leakage
file mkdir $leakage

# A swap within one cell between flavours changes only the threshold
# implant, since the kit draws every flavour with the same outline, pins and
# metal. No wire moves, so the finished block's parasitics serve every
# session here.
set final_spef $flow_out/final/$design_top.spef

proc read_extracted {spef} {
  foreach corner [dict keys $::timing_corners] {
    read_spef -corner $corner $spef
  }
}

proc flavour {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base vt]} {
    return {}
  }
  return [list $base $vt]
}

# Swap lists, one line a cell: instance, start master, swapped master.
# The fields are split at tabs, since a line read as a Tcl list loses the
# backslashes of escaped instance names.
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

proc write_swaps {file swaps} {
  set handle [open $file w]
  foreach swap $swaps {
    puts $handle [join $swap \t]
  }
  close $handle
}

proc swap_counts {swaps} {
  set counts [dict create]
  foreach swap $swaps {
    lassign $swap name from to
    dict incr counts "[lindex [flavour $from] 1] to [lindex [flavour $to] 1]"
  }
  return $counts
}

proc set_master {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $master_name]
}

# ---------------------------------------------------------------------------
# Leakage record at the typical corner
# ---------------------------------------------------------------------------
# The swapped block is read at TT alone, then set back to its start masters
# from the swap list, so that both figures come from one session.
if {![info exists ::env(FLOW_MODE)]} {
  define_corners tt
  foreach library [kit_liberty TT $kit_vts] {
    read_liberty -corner tt $library
  }
  if {[info exists view_macro_liberty]} {
    foreach library [dict get $view_macro_liberty tt] {
      read_liberty -corner tt $library
    }
  }
  read_db [stage_database leakage]
  read_constraints func
  read_spef $leakage/$design_top.spef

  proc leakage_mw {} {
    set total 0.0
    foreach inst [sta::network_leaf_instances] {
      set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]}]
    }
    return [expr {$total * 1e3}]
  }

  set swaps [read_swaps $leakage/shift/swaps.tsv]
  set after [leakage_mw]
  set mix_after [vt_mix]
  foreach swap $swaps {
    lassign $swap name from to
    set_master $name $from
  }
  set before [leakage_mw]
  set mix_before [vt_mix]

  set lines {}
  lappend lines [format "%-22s %12s %12s" "" start swapped]
  lappend lines [format "%-22s %12.5f %12.5f" leakage_tt_mw $before $after]
  lappend lines [format "%-22s %12s %11.1f%%" leakage_change "" [expr {100.0 * ($after - $before) / $before}]]
  set cells [tcl::mathop::+ {*}[dict values $mix_before]]
  foreach vt {R L SL} {
    lappend lines [format "%-22s %12d %12d" cells_$vt [dict get $mix_before $vt] [dict get $mix_after $vt]]
    lappend lines [format "%-22s %11.1f%% %11.1f%%" cells_${vt}_pct \
      [expr {100.0 * [dict get $mix_before $vt] / $cells}] [expr {100.0 * [dict get $mix_after $vt] / $cells}]]
  }
  lappend lines ""
  dict for {kind count} [swap_counts $swaps] {
    lappend lines [format "%-22s %12d" "swaps $kind" $count]
  }
  set handle [open $leakage/leakage_tt.rpt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  exit
}

# ---------------------------------------------------------------------------
# Swap sessions, one a mode
# ---------------------------------------------------------------------------
# The functional session tries every candidate. The shift session starts
# from the functional result, sets its cells back, and takes again only the
# swaps that also hold in shift.
set mode $::env(FLOW_MODE)
set work $leakage/$mode
file mkdir $work

# A database keeps the macro abstracts that it was built with. Where a
# block's macros have recovered abstracts of their own (leakage_macro_lefs,
# which differ from the closed ones only in the swapped cells' implants),
# each such macro's instances move to the recovered abstract, read as a
# library of its own, and the closed abstract is removed.
proc use_recovered_abstracts {} {
  set db [ord::get_db]
  foreach lef $::leakage_macro_lefs {
    set name [file rootname [file tail $lef]]
    set closed [$db findMaster $name]
    if {$lef in $::macro_lefs || $closed eq "NULL"} continue
    set copy $::leakage/${name}_recovered.lef
    file copy -force $lef $copy
    read_lef -library $copy
    set recovered [[$db findLib ${name}_recovered] findMaster $name]
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getMaster] eq $closed} {
        $inst swapMaster $recovered
        incr moved
      }
    }
    set library [$closed getLib]
    odb::dbMaster_destroy $closed
    if {![llength [$library getMasters]]} {
      odb::dbLib_destroy $library
    }
    utl::info FLW 114 "$moved instances of $name moved to the abstract in $lef"
  }
}

if {$mode eq "func"} {
  open_stage final $mode
  if {[info exists leakage_macro_lefs]} {
    use_recovered_abstracts
  }
} else {
  open_stage leakage/func $mode
  set_case_analysis 1 [get_ports $flow_free_inputs]
}
read_extracted $final_spef

# Wall time of each step
set step_start [clock seconds]
proc leakage_step {name} {
  set now [clock seconds]
  utl::info FLW 90 [format "Step %-24s took %5d s, done at %5d s" \
    $name [expr {$now - $::step_start}] [expr {$now - $::flow_start}]]
  set ::step_start $now
}

proc check_violations {check} {
  tee -quiet -variable text [list report_check_types $check -violators]
  return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

# Paths into the input pins of leakage_view_master keep
# leakage_view_setup_margin at the slow corner, as in the ECO, since the
# partition's views carry none of its derates. The figure is the total of
# every pin's slack below the margin, which may not get worse, so that no
# pin loses slack under the margin. A floor on the worst pin alone let the
# recovery set back 79 of the ECO's 125 swaps, the cells of u_tile0/rst_n
# among them (P47L's first run).

# Sum of each pin's setup slack below a margin at one corner, in ps, as a
# negative total (0 when every pin meets the margin)
proc pins_below_margin {corner pins margin} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay max -corner $corner -to $pins \
                      -group_path_count [llength $pins] -endpoint_path_count 1 \
                      -slack_max $margin] {
    set total [expr {$total - ($margin - [sta::time_sta_ui [$path_end slack]])}]
  }
  return $total
}

set view_pins {}
if {[info exists leakage_view_master]} {
  set view_pins [master_input_pins $leakage_view_master]
}

# Worst and total slack of every corner on both sides, and the slack below
# the margin at the partition's input pins at the slow corner
proc slack_figures {} {
  set figures [dict create]
  foreach corner [dict keys $::timing_corners] {
    foreach {side label} {max setup min hold} {
      lassign [corner_slack $corner $side] worst total
      dict set figures ${label}_wns_${corner}_ps $worst
      dict set figures ${label}_tns_${corner}_ps $total
    }
  }
  if {[llength $::view_pins]} {
    set corner [lindex [dict keys $::timing_corners] 0]
    dict set figures view_setup_tns_${corner}_ps \
      [pins_below_margin $corner $::view_pins $::leakage_view_setup_margin]
  }
  return $figures
}

proc electrical_figures {} {
  return [dict create max_slew [check_violations -max_slew] \
            max_capacitance [check_violations -max_capacitance] \
            max_fanout [check_violations -max_fanout]]
}

# A swap holds when no worst slack falls below its margin, or below its
# start where the start already misses it, and no total slack gets worse.
proc slack_floors {figures} {
  set floors [dict create]
  dict for {name value} $figures {
    if {[string match *_tns_* $name]} {
      dict set floors $name $value
    } else {
      set margin [expr {[string match setup* $name] ? $::leakage_setup_margin : $::leakage_hold_margin}]
      dict set floors $name [expr {min($value, $margin)}]
    }
  }
  return $floors
}

proc timing_holds {} {
  dict for {name value} [slack_figures] {
    if {$value < [dict get $::floors $name] - 1e-3} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Candidates
# ---------------------------------------------------------------------------
# Cells that drive a clock net keep their flavour, because the top is
# balanced to the block's insertion delay. A swap of the tile's LVT tree to
# RVT moved its mean insertion at SS by 68 ps and left 6.6 ps of hold at
# FF. The tree's dummy loads are free.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Worst setup slack through a cell, at its outputs. Pin slacks are read
# only before the first swap, since a pin's slack read between swaps
# without a full update went stale and later checks read wrong slacks.
proc cell_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin]} {
      set value [get_property $pin slack_max]
      if {$value ne "INF"} {
        set slack [expr {min($slack, $value)}]
      }
    }
  }
  return $slack
}

if {$mode eq "func"} {
  # Each cell tries the flavours above its own, the highest first
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master] || [drives_clock $inst]} continue
    lassign [flavour [$master getName]] base vt
    set rank [lsearch $leakage_vts $vt]
    if {$rank <= 0} continue
    set targets {}
    foreach higher [lrange $leakage_vts 0 [expr {$rank - 1}]] {
      lappend targets ${base}_ASAP7_75t_$higher
    }
    lappend candidates [list [$inst getName] [$master getName] $targets $rank [cell_slack $inst]]
  }
} else {
  # The functional swaps, set back to their start masters
  set candidates {}
  foreach swap [read_swaps $leakage/func/swaps.tsv] {
    lassign $swap name from to
    set_master $name $from
    lappend candidates [list $name $from [list $to] 0 0]
  }
}
set figures_start [slack_figures]
set electrical_start [electrical_figures]
dict for {name value} [dict merge $figures_start $electrical_start] {
  utl::info FLW 91 [format "Start %-6s %-22s %10.1f" $mode $name $value]
}
set floors [slack_floors $figures_start]

# The lowest flavours first, since they leak the most, and then the cells
# with the most slack
set candidates [lsort -real -decreasing -index 4 $candidates]
set candidates [lsort -integer -decreasing -index 3 $candidates]
utl::info FLW 92 "[llength $candidates] candidates in $mode"
leakage_step candidates

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------
# A batch is swapped whole to each cell's first flavour and kept if timing
# holds. Otherwise each of its cells is tried alone, flavour by flavour.
set swaps {}
set rejected 0
set checks 0
for {set first 0} {$first < [llength $candidates]} {incr first $leakage_batch} {
  set batch [lrange $candidates $first [expr {$first + $leakage_batch - 1}]]
  foreach candidate $batch {
    lassign $candidate name from targets
    set_master $name [lindex $targets 0]
  }
  incr checks
  if {[timing_holds]} {
    foreach candidate $batch {
      lassign $candidate name from targets
      lappend swaps [list $name $from [lindex $targets 0]]
    }
    continue
  }
  foreach candidate $batch {
    lassign $candidate name from targets
    set_master $name $from
  }
  foreach candidate $batch {
    lassign $candidate name from targets
    set kept ""
    foreach target $targets {
      set_master $name $target
      incr checks
      if {[timing_holds]} {
        set kept $target
        break
      }
    }
    if {$kept eq ""} {
      set_master $name $from
      incr rejected
    } else {
      lappend swaps [list $name $from $kept]
    }
  }
}
utl::info FLW 93 "[llength $swaps] swaps kept, $rejected cells left as they were, $checks timing checks"
leakage_step swaps

# Slew, capacitance and fanout
# A weaker driver can break a slew limit that slack does not show. Swapped
# drivers of a net with a new violation are set back.
set electrical_after [electrical_figures]
set electrical_worse 0
dict for {name value} $electrical_after {
  if {$value > [dict get $electrical_start $name]} {
    set electrical_worse 1
  }
}
if {$electrical_worse} {
  tee -quiet -variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
  set violating {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)[ \t]*$} $text] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {[llength $net]} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend violating [get_full_name [get_cells -of_objects $driver]]
      }
    }
  }
  set kept {}
  foreach swap $swaps {
    lassign $swap name from to
    if {$name in $violating} {
      set_master $name $from
    } else {
      lappend kept $swap
    }
  }
  utl::info FLW 94 "[expr {[llength $swaps] - [llength $kept]}] swaps set back for slew, capacitance or fanout"
  set swaps $kept
  set electrical_after [electrical_figures]
}
set figures_after [slack_figures]
if {![timing_holds]} {
  utl::error FLW 95 "Timing misses its floors after the swaps in $mode."
}
dict for {name value} $electrical_after {
  if {$value > [dict get $electrical_start $name]} {
    utl::error FLW 96 "$value $name violations after the swaps in $mode, [dict get $electrical_start $name] before."
  }
}
leakage_step electrical

# ---------------------------------------------------------------------------
# Database and record
# ---------------------------------------------------------------------------
# Fill is placed again in the finish, matched to the new implants.
write_swaps $work/swaps.tsv $swaps
if {$mode eq "shift"} {
  remove_fillers
}
write_db $work/$design_top.odb.partial

set lines {}
lappend lines [format "%-22s %12s %12s" $mode start swapped]
dict for {name value} [dict merge $figures_start $electrical_start] {
  set now [dict get [dict merge $figures_after $electrical_after] $name]
  lappend lines [format "%-22s %12.1f %12.1f" $name $value $now]
}
lappend lines ""
dict for {kind count} [swap_counts $swaps] {
  lappend lines [format "%-22s %12d" "swaps $kind" $count]
}
lappend lines [format "%-22s %12d" "cells left" $rejected]
set handle [open $work/figures.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

report_stage leakage_$mode $work/leakage.rpt [expr {[clock seconds] - $::flow_start}]
file rename -force $work/$design_top.odb.partial $work/$design_top.odb
