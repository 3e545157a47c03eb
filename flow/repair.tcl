# ===========================================================================
# repair.tcl : timing repair and incremental routing after detailed routing
# ===========================================================================

source $::env(FLOW_DIR)/lib/stage.tcl
set ::clock_tree_built 1
set repair $flow_out/repair
file mkdir $repair

# Extraction rewrites the wires that it reads and drops the router's
# patches, and the router then finds the rewritten wires broken: 749,626
# violations at 80% of its first iteration on the tile. Each session
# therefore reads parasitics that the session before it extracted, and
# extracts its own only after writing its database. The first session only
# extracts the routed database.
proc extract_to {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit_rc_rules
  write_spef $spef
}

# The kit has one RC set, so the same file serves the slow and fast
# corners. Read once, it annotates only the first corner.
proc read_extracted {spef} {
  foreach corner [dict keys $::timing_corners] {
    read_spef -corner $corner $spef
  }
}

if {![info exists ::env(FLOW_MODE)]} {
  open_stage route
  extract_to $repair/route.spef
  step_done extraction
  exit
}

# One session a mode, each with its own constraints. The functional round
# repairs the routed database and routes its changes globally, and the
# shift round repairs that result and runs the one detailed route of both
# rounds' changes, since each detailed route of the top costs about a
# fresh one (over an hour at 8 threads). The shift round reads the routed
# database's parasitics, and the functional round's changed nets are
# estimated from their placement.
set mode $::env(FLOW_MODE)
set work $repair/$mode
file mkdir $work
set input_spef $repair/route.spef
set input_drc $flow_out/route/drc.rpt
if {$mode eq "func"} {
  open_stage route $mode
  set output $work/$design_top.odb
} else {
  open_stage repair/func $mode
  set output $repair/$design_top.odb
}

# The flow leaves the scan inputs free in its timing. In shift they are
# held at 1 again, as the shift constraints set them.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports $flow_free_inputs]
}
read_extracted $input_spef

# Wall time of each step
set step_start [clock seconds]
set step_times {}
proc repair_step {name} {
  set now [clock seconds]
  lappend ::step_times $name [expr {$now - $::step_start}]
  utl::info FLW 80 [format "Step %-24s took %5d s, done at %5d s" \
    $name [expr {$now - $::step_start}] [expr {$now - $::flow_start}]]
  set ::step_start $now
}

# Violations of one electrical check
proc check_violations {check} {
  tee -quiet -variable text [list report_check_types $check -violators]
  return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

proc router_violations {file} {
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Setup at the slow corner, hold at the fast one, and the electrical checks
proc timing_figures {} {
  lassign [corner_slack ss max] setup setup_total
  lassign [corner_slack ff min] hold hold_total
  return [dict create setup_wns_ss_ps $setup setup_tns_ss_ps $setup_total \
            hold_wns_ff_ps $hold hold_tns_ff_ps $hold_total \
            max_slew [check_violations -max_slew] \
            max_capacitance [check_violations -max_capacitance] \
            max_fanout [check_violations -max_fanout]]
}

set figures_before [timing_figures]
dict set figures_before router_violations [router_violations $input_drc]
dict for {name value} $figures_before {
  utl::info FLW 81 [format "Before %-6s %-20s %10.1f" $mode $name $value]
}
repair_step timing

# A master's name without its threshold flavour. The flavours of a cell
# share outline, pins and metal, so a swap between them moves no pin and
# leaves every wire routable as it is.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} name
  return $name
}

# Pins of every signal net, with the footprint, location and orientation of
# each cell, so that a net whose pins were added, removed, moved or resized
# shows a changed signature after the repairs, and one whose cells only
# changed flavour does not
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
  return $places
}

allow_vts $route_vts
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
set cells_before [cell_places]
set nets_before [net_signatures]

# The tile's first repair held 516 spacing violations of the tree's
# non-default rule, at clock pins beside the rails, through 58 iterations
# of the router, on nets whose first route had met the rule. The rules are
# dropped, as the top drops them before its global route, and a clock net
# that the router moves takes the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The incremental global route follows every change from here on. Blocks
# whose global routes end with overflow set route_rounds, and a block whose
# global route needs its own settings sets them in before_repair_route.
block_hook before_repair_route
set global_route_args {}
if {[info exists route_rounds]} {
  set global_route_args [list -allow_congestion -congestion_iterations $route_rounds]
}
global_route -start_incremental {*}$global_route_args
repair_step start_incremental

# On a routed database the resizer estimates a changed net from its global
# route, which the router keeps only for unrouted nets, and stops at the
# first rebuffered net (RSZ-0074). The repairs therefore run as on a placed
# design: a changed net is estimated on its Steiner tree, and the others
# keep their extracted parasitics.
est::set_parasitics_src placement
rename ::design_is_routed ::flow_design_is_routed
proc ::design_is_routed {args} {
  return 0
}

# A buffer ahead of a pin, at x y (dbu), on the pin's net and driving it
# through a new net of the given type. A cell built in the database, as the
# top's clock tree builds its own, since insert_buffer crashed on a net
# whose only load is a macro pin (signal 11).
proc buffer_ahead {iterm master prefix x y type} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_[incr index]] ne "NULL"} {}
  set name ${prefix}_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set input [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_y]
  $output setSigType $type
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A point moved out of any hard macro, to the nearest side of it and one
# micron clear, so that legalization moves the cell only a little
proc clear_of_macros {x y} {
  set gap [[ord::get_db_block] getDefUnits]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set moves [list \
      [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - 2 * $gap}] $y] \
      [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
      [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - 2 * $gap}]] \
      [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
    set nearest ""
    foreach {distance point} $moves {
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set moved $point
      }
    }
    lassign $moved x y
  }
  return [list $x $y]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macro clock trim (func round, blocks that set trim_macro_master)
# Each macro's latest flop is its clock pin's late arrival at the slow
# corner plus its view's latest clock-tree path. The macros that share a
# clock driver are delayed together, by as many delay buffers ahead of
# that driver as bring their mean within half a buffer of the block's
# registers' mean late arrival. The clock tree stage aims at the same mean
# on placement estimates, which the routed wires move.
proc view_clock_latency {} {
  set library [lindex [dict get $::macro_liberty [lindex [dict keys $::timing_corners] 0]] 0]
  set handle [open $library]
  set view [read $handle]
  close $handle
  set pattern {timing_type\s*:\s*"?max_clock_tree_path"?\s*;[^\}]*?values\s*\(\s*"\s*([0-9.eE+-]+)}
  if {![regexp $pattern $view -> value]} {
    error "no max_clock_tree_path in $library"
  }
  return $value
}

proc late_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time]} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return $time
}

proc macro_clock_offsets {} {
  set latency [view_clock_latency]
  set registers {}
  foreach pin [all_registers -clock_pins -clock $::trim_clock] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock]} {
      lappend registers [late_arrival $pin]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
  set offsets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::trim_macro_master} continue
    set iterm [$inst findITerm $::trim_clock_pin]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set pin [get_pins [$inst getName]/$::trim_clock_pin]
    dict lappend offsets [$driver getName] [expr {[late_arrival $pin] + $latency - $mean}]
  }
  return [list $mean $offsets]
}

if {$mode eq "func" && [info exists trim_macro_master]} {
  lassign [macro_clock_offsets] mean offsets
  set trim_buffers 0
  dict for {driver times} $offsets {
    set offset [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set count [expr {max(0, round(-$offset / $trim_delay_step))}]
    utl::info FLW 91 [format "Macros on %s: latest flops %s ps from the registers' mean %.1f ps, %d delay buffers" \
      $driver [join [lmap time $times {format %+.1f $time}] " "] $mean $count]
    set inst [[ord::get_db_block] findInst $driver]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      buffer_ahead [$inst findITerm A] $trim_delay_buffer clktrim $x $y CLOCK
      incr trim_buffers
    }
  }
  lassign [macro_clock_offsets] mean offsets
  dict for {driver times} $offsets {
    utl::info FLW 92 [format "Macros on %s after the trim: %s ps" $driver [join [lmap time $times {format %+.1f $time}] " "]]
  }
  utl::info FLW 93 "$trim_buffers delay buffers on the macros' clock legs"
  repair_step macro_clock_trim
}

# Long wires into macro pins (func round, blocks that set macro_wire_length)
# A macro's view times its inputs from the pin with the edge that arrives
# there, and the flat hierarchy found the slow edge of a long top wire
# into a tile's first buffer costing more than the view shows (221 ps for
# a BUFx2 behind 5.7 kOhm and 34 fF). A wire from one driver to one macro
# pin that is longer than macro_wire_length gets its first repeater beside
# the pin, so that the pin sees the repeater's own edge, and the others at
# even steps on the straight line back to its driver, each moved clear of
# the macros. Repeaters at even steps alone left the last segment's edge
# at the pin: 170.1 ps of slew into u_tile6's input buffer, which then
# took 98.9 ps at SS (P46, flat timing).
if {$mode eq "func" && [info exists macro_wire_length]} {
  set units [[ord::get_db_block] getDefUnits]
  set macro_repeaters 0
  set macro_wires 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [pin_center $driver] driver_x driver_y
      lassign [pin_center $iterm] load_x load_y
      set length [expr {double(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / $units}]
      set steps [expr {int(ceil($length / $macro_wire_length))}]
      if {$steps < 2} continue
      incr macro_wires
      utl::info FLW 94 [format "%.1f um from %s to %s/%s, %d repeaters" $length \
        [[$driver getInst] getName] [$inst getName] [[$iterm getMTerm] getName] $steps]
      set load $iterm
      for {set step 0} {$step < $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        lassign [clear_of_macros \
          [expr {$load_x + ($driver_x - $load_x) * $fraction}] \
          [expr {$load_y + ($driver_y - $load_y) * $fraction}]] x y
        set load [[buffer_ahead $load $macro_wire_buffer macro_wire $x $y SIGNAL] findITerm A]
        incr macro_repeaters
      }
    }
  }
  utl::info FLW 95 "$macro_repeaters repeaters on $macro_wires long wires into macro pins"
  repair_step macro_wires
}

# Long wires from input ports (func round, blocks that set input_wire_buffer)
# The constraints' driving cell drives the whole wire from an input port
# to its load, and a slow edge arrives there: scan_in[56] drove 17.4 fF in
# 70.1 ps, with 159.4 ps of slew at the BUFx12 that it feeds, which then
# took 78.6 ps at SS (P46, flat timing). An input port with one load more
# than port_wire_length away gets a buffer beside the port.
if {$mode eq "func" && [info exists input_wire_buffer]} {
  set units [[ord::get_db_block] getDefUnits]
  set input_buffers 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
    set net [$port getNet]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} continue
    set load [lindex [$net getITerms] 0]
    set box [$port getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [pin_center $load] load_x load_y
    set length [expr {double(abs($port_x - $load_x) + abs($port_y - $load_y)) / $units}]
    if {$length <= $port_wire_length} continue
    utl::info FLW 98 [format "%.1f um from %s to %s/%s" $length [$port getName] \
      [[$load getInst] getName] [[$load getMTerm] getName]]
    lassign [clear_of_macros $port_x $port_y] x y
    buffer_ahead $load $input_wire_buffer input_wire $x $y SIGNAL
    incr input_buffers
  }
  utl::info FLW 99 "$input_buffers buffers beside input ports with long wires"
  repair_step input_wires
}

repair_design
repair_step repair_design

# Long wires to output ports
# A register far from its port drives the whole wire to the port buffer,
# and the slow edge there adds to the buffer's own delay. Where such a path
# misses setup, the wire gets repeaters at even steps on the straight line
# to the port buffer, and setup repair sizes them.
set units [[ord::get_db_block] getDefUnits]
set port_repeaters 0
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} continue
  set port_buffer [[$port getNet] getFirstOutput]
  if {$port_buffer eq "NULL"
      || ![string match BUF* [[[$port_buffer getInst] getMaster] getName]]} continue
  set load [[$port_buffer getInst] findITerm A]
  set wire_net [$load getNet]
  if {$wire_net eq "NULL" || [$wire_net getFirstOutput] eq "NULL"} continue
  set driver [$wire_net getFirstOutput]
  lassign [pin_center $driver] driver_x driver_y
  lassign [pin_center $load] load_x load_y
  set length [expr {double(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / $units}]
  set steps [expr {int(ceil($length / $port_wire_length))}]
  set load_pin [get_pins "[[$load getInst] getName]/A"]
  if {$steps < 2 || [get_property $load_pin slack_max] >= 0} continue
  utl::info FLW 82 [format "%.1f um from %s to the buffer of %s, slack %.1f ps" $length \
    [[$driver getInst] getName] [$port getName] [get_property $load_pin slack_max]]

  # From the port buffer back towards the driver, each repeater driving
  # the one placed before it
  for {set step 1} {$step < $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set x [expr {($load_x + ($driver_x - $load_x) * $fraction) / double($units)}]
    set y [expr {($load_y + ($driver_y - $load_y) * $fraction) / double($units)}]
    insert_buffer -buffer_cell $port_wire_buffer -buffer_name port_wire -net_name port_wire \
      -load_pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] \
      -location [list $x $y]
    set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
    incr port_repeaters
  }
}
utl::info FLW 83 "$port_repeaters repeaters on long wires to output ports"
repair_step port_wires

# Removing a buffer merges the global routes of its two nets, which the
# router lacks for routed nets (GRT-0703), so buffers are only added.
# Setup in shift has the whole 10 ns period, and only hold is repaired.
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -skip_buffer_removal
  repair_step repair_setup
}
repair_timing -hold -hold_margin $repair_hold_margin
repair_step repair_hold

rename ::design_is_routed {}
rename ::flow_design_is_routed ::design_is_routed
set figures_repaired [timing_figures]
report_stage repaired_$mode $work/repaired.rpt [expr {[clock seconds] - $::flow_start}]

# Legalize only new and resized cells
set locked {}
set added [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    dict incr added $master
  } elseif {[$inst getPlacementStatus] eq "PLACED"
            && [dict get $cells_before $name] eq "$master [$inst getLocation]"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set cells_added [tcl::mathop::+ 0 {*}[dict values $added]]
dict for {master count} $added {
  utl::info FLW 84 [format "Added %6d %s" $count $master]
}
utl::info FLW 85 "$cells_added cells added, [llength $locked] locked for legalization"

# Where the repairs changed no cell and no net, the input database and its
# parasitics pass on unchanged, byte for byte, so that the stages after
# this one see the same content and the router does not run.
proc unchanged_design {cells_before nets_before} {
  if {[dict size [cell_places]] != [dict size $cells_before]} {
    return 0
  }
  dict for {name place} [cell_places] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
      return 0
    }
  }
  dict for {name pins} [net_signatures] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      return 0
    }
  }
  return 1
}
set func_changed {}
if {$mode eq "shift"} {
  set handle [open $repair/func/changed_nets.txt]
  set func_changed [split [read -nonewline $handle] \n]
  close $handle
}
if {![llength $func_changed] && [unchanged_design $cells_before $nets_before]} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set input_odb [expr {$mode eq "func" ? "$flow_out/route/$design_top.odb" : "$repair/func/$design_top.odb"}]
  file copy -force $input_spef $work/$design_top.spef
  file copy -force $input_drc $work/drc.rpt
  if {$mode eq "func"} {
    close [open $work/changed_nets.txt w]
  } else {
    write_verilog $repair/$design_top.v
  }
  set handle [open $work/figures.rpt w]
  puts $handle [format "%-20s %12s" $mode before]
  dict for {name value} $figures_before {
    puts $handle [format "%-20s %12.1f" $name $value]
  }
  puts $handle "\nNothing to repair: the input database passes on unchanged."
  close $handle
  utl::info FLW 89 "Nothing to repair in $mode: $input_odb passes on unchanged."
  report_stage repair_$mode $work/repair.rpt [expr {[clock seconds] - $::flow_start}]
  # A copy keeps its source's date, which make would read as out of date
  file copy -force $input_odb $output
  file mtime $output [clock seconds]
  exit
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
repair_step detailed_placement

# Wires of changed nets
proc destroy_wires {names} {
  set destroyed 0
  foreach name $names {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}
set changed {}
dict for {name pins} [net_signatures] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend changed $name
  }
}
utl::info FLW 86 "[llength $changed] nets changed, wires of [destroy_wires $changed] destroyed"

# The global routes of the changed nets stay in the database as guides
global_route -end_incremental {*}$global_route_args \
  -congestion_report_file $work/congestion.rpt
repair_step incremental_route

if {$mode eq "func"} {
  set handle [open $work/changed_nets.txt w]
  puts $handle [join $changed \n]
  close $handle
  write_db $output.partial
  set lines {}
  lappend lines [format "%-20s %12s %12s" $mode before repaired]
  dict for {name value} $figures_before {
    set repaired [expr {[dict exists $figures_repaired $name] ? [format %.1f [dict get $figures_repaired $name]] : "-"}]
    lappend lines [format "%-20s %12.1f %12s" $name $value $repaired]
  }
  lappend lines [format "%-20s %12s %12d" cells_added "" $cells_added]
  lappend lines [format "%-20s %12s %12d" nets_changed "" [llength $changed]]
  lappend lines ""
  foreach {name seconds} $step_times {
    lappend lines [format "%-20s %8d s" $name $seconds]
  }
  set handle [open $work/figures.rpt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  file rename -force $output.partial $output
  exit
}
set changed [lsort -unique [concat $changed $func_changed]]
utl::info FLW 90 "[llength $changed] nets of both rounds to route"

# Detailed route
# The router can stop with DRT-1231 (a pin without access point) on a net
# that no repair touched. The wires of every such net are destroyed and
# the route runs again. On the top each start costs a whole route, and
# pin_access finds every pin reachable ahead of it, so a block that sets
# repair_route_all routes every signal net again from its guides.
if {[info exists repair_route_all] && $repair_route_all} {
  set signal_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend signal_nets [$net getName]
    }
  }
  utl::info FLW 97 "Wires of [destroy_wires $signal_nets] signal nets destroyed, to be routed from their guides"
}
set attempts 3
while {[llength $changed]} {
  set failed [catch {
    tee -variable route_log [list detailed_route -output_drc $work/drc.rpt \
      -droute_end_iter $route_iterations -verbose 1]
  } message]
  if {!$failed} break
  set blocked {}
  foreach {line pin} [regexp -all -inline -line {Pin (\S+) does not have access point} $route_log] {
    set split [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL"} {
      lappend blocked [$net getName]
    }
  }
  incr attempts -1
  if {![llength $blocked] || !$attempts} {
    error $message
  }
  utl::warn FLW 87 "Pins without access on [llength $blocked] nets, wires of [destroy_wires $blocked] destroyed: [join $blocked { }]"
}
if {![llength $changed]} {
  file copy -force $input_drc $work/drc.rpt
}
repair_step detailed_route

# The database comes before extraction
write_db $output.partial
if {$mode eq "shift"} {
  write_verilog $repair/$design_top.v
}

extract_to $work/$design_top.spef
read_extracted $work/$design_top.spef
set figures_after [timing_figures]
dict set figures_after router_violations [router_violations $work/drc.rpt]
repair_step extraction

set lines {}
lappend lines [format "%-20s %12s %12s %12s" $mode before repaired after]
dict for {name value} $figures_before {
  set repaired [expr {[dict exists $figures_repaired $name] ? [format %.1f [dict get $figures_repaired $name]] : "-"}]
  lappend lines [format "%-20s %12.1f %12s %12.1f" $name $value $repaired [dict get $figures_after $name]]
}
lappend lines [format "%-20s %12s %12s %12d" cells_added "" "" $cells_added]
lappend lines [format "%-20s %12s %12s %12d" nets_rerouted "" "" [llength $changed]]
lappend lines ""
foreach {name seconds} $step_times {
  lappend lines [format "%-20s %8d s" $name $seconds]
}
set handle [open $work/figures.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {[dict get $figures_before router_violations] == 0
    && [dict get $figures_after router_violations] > 0} {
  utl::error FLW 88 "The repair left [dict get $figures_after router_violations] router violations on a clean route."
}

report_stage repair_$mode $work/repair.rpt [expr {[clock seconds] - $::flow_start}]
file rename -force $output.partial $output
