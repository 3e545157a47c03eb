# ===========================================================================
# route_eco.tcl : the top's last fixes on the routed database
# ===========================================================================
# Three kinds of miss can stand after the repair's route and the flavour
# swaps of the electrical ECO, each mended here by a few cells and the
# route of the nets that they change:
#
# - Hold at FF below the repair's margin at a register's input, where the
#   routed wire came out shorter than the repair's Steiner estimate: buffers
#   ahead of the pin, beside it, until the estimate meets the margin. On
#   P48 the scan input of g_chain[4]'s readout_word[78] read -5.3 ps at FF,
#   fed across the die from g_chain[6] through one repeater.
# - Slew at SS over the limit at a load whose driver already has the
#   fastest flavour: a repeater half-way along the wire. On P48 two output
#   buffers read 328.2 and 321.8 ps behind 171 um and 131 um wires, against
#   the limit of 320 ps.
# - A scan chain that ends on the first stage of a synchroniser, whose
#   output then feeds a scan output port besides its second stage, against
#   the synchroniser's structure: that flop and the one before it in the
#   chain change places. The stitch by location has no rule against such an
#   end, and P48's placement put u_bus_hold_seen_sync.meta at chain 84's.
#
# Other cells stay where they are, new cells are legalized beside them, and
# the router routes only the changed nets, on the wires of all others. A
# database that needs none of it passes on unchanged.

source $::env(FLOW_DIR)/lib/stage.tcl
set ::clock_tree_built 1
set work $flow_out/route_eco
file mkdir $work
set output $work/$design_top.odb

open_stage eco func
set input_spef $flow_out/repair/shift/$design_top.spef
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $input_spef
}

# Cells of the fixes. The hold buffer is the smallest that the flow allows
# (the kit's hold buffers are in its list of cells not to use).
set hold_buffer     BUFx2_ASAP7_75t_R
set hold_buffers_at_most 3
set slew_repeater   BUFx4f_ASAP7_75t_R
# First stages of the design's synchronisers, by their register's name
set first_stage_pattern {*_sync.meta$*}

set step_start [clock seconds]
proc eco_step {name} {
  set now [clock seconds]
  utl::info FLW 120 [format "Step %-24s took %5d s, done at %5d s" \
    $name [expr {$now - $::step_start}] [expr {$now - $::flow_start}]]
  set ::step_start $now
}

proc count_violations {check} {
  tee -quiet -variable text [list report_check_types $check -violators]
  return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

proc figures {} {
  lassign [corner_slack ss max] setup setup_total
  lassign [corner_slack ff min] hold hold_total
  return [dict create setup_wns_ss_ps $setup setup_tns_ss_ps $setup_total \
            hold_wns_ff_ps $hold hold_tns_ff_ps $hold_total \
            max_slew [count_violations -max_slew] \
            max_capacitance [count_violations -max_capacitance]]
}

# Pins of every signal net with each cell's master, place and orientation,
# so that a net whose pins changed shows another signature afterwards
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point moved out of any hard macro to the nearest side of it, one
# micron clear
proc clear_of_macros {x y} {
  set gap [[ord::get_db_block] getDefUnits]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set moves [list \
      [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
      [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
      [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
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

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# Routing layers and the global router's reading of them, as in the repair:
# the upper layers' adjustments, and the tile as a standard cell, since
# the obstructions over the tiles are already in the database
allow_vts $route_vts
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
dict for {layer adjustment} $upper_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc tile_global_route {args} {
  set master [[ord::get_db] findMaster $::tile_master]
  $master setType CORE
  set failed [catch {global_route {*}$args -allow_congestion -congestion_iterations $::route_rounds} message options]
  $master setType BLOCK
  if {$failed} {
    return -options $options $message
  }
}

set figures_before [figures]
dict for {name value} $figures_before {
  utl::info FLW 121 [format "Before %-20s %10.1f" $name $value]
}
eco_step timing

set cells_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set cells_before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
}
set nets_before [net_signatures]
tile_global_route -start_incremental
eco_step start_incremental

# New nets are estimated on their Steiner trees, and the others keep their
# extracted parasitics, as in the repair
est::set_parasitics_src placement
rename ::design_is_routed ::flow_design_is_routed
proc ::design_is_routed {args} {
  return 0
}

set edits {}
set buffer_index 0
proc new_name {prefix} {
  while {[[ord::get_db_block] findInst ${prefix}_[incr ::buffer_index]] ne "NULL"} {}
  return ${prefix}_$::buffer_index
}

# Hold: register inputs that miss at FF, each buffered until its estimate
# meets the repair's margin
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -corner ff -group_path_count 100 \
                    -endpoint_path_count 1 -slack_max -1e-3] {
  # A path's pins run from its endpoint back to its clock's source
  set pin [lindex [[$path_end path] pins] 0]
  if {[$pin is_top_level_port]} {
    utl::warn FLW 122 "Hold misses at port [get_full_name $pin], left as it is"
    continue
  }
  if {[get_property $pin direction] ne "input"} {
    error "Hold endpoint [get_full_name $pin] is no input pin"
  }
  lappend hold_pins [get_full_name $pin]
}
foreach pin_name $hold_pins {
  set start [get_property [get_pins $pin_name] slack_min]
  set inserted 0
  while {$inserted < $hold_buffers_at_most} {
    incr inserted
    set pin [get_pins $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [pin_center $iterm] x y
    set name [new_name hold_eco]
    insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name $name -net_name ${name}_y
    set slack [get_property [get_pins $pin_name] slack_min]
    utl::info FLW 123 [format "Hold buffer %s ahead of %s: %.1f ps at FF" $name $pin_name $slack]
    if {$slack >= $repair_hold_margin} break
  }
  set setup [get_property [get_pins $pin_name] slack_max]
  if {$setup < $repair_setup_margin} {
    utl::warn FLW 131 [format "Setup at %s falls to %.1f ps behind its hold buffers" $pin_name $setup]
  }
  lappend edits [format "hold\t%s\t%.1f ps\t%.1f ps\t%d buffers" $pin_name $start $slack $inserted]
}
eco_step hold

# Slew: a repeater half-way between the driver and each load over the limit
tee -quiet -variable slew_report {report_check_types -max_slew -violators}
set slew_pins {}
foreach {line pin_name} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)[ \t]*$} $slew_report] {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin] || [get_property $pin direction] ne "input"} continue
  lappend slew_pins $pin_name
}
foreach pin_name [lsort -unique $slew_pins] {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 124 "Slew over the limit at $pin_name on a net without one driver pin, left as it is"
    continue
  }
  set before [get_property $pin slew_max]
  lassign [pin_center [sta::sta_to_db_pin $driver]] x0 y0
  lassign [pin_center [sta::sta_to_db_pin $pin]] x1 y1
  lassign [clear_of_macros [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y
  set name [new_name slew_eco]
  insert_buffer -buffer_cell $slew_repeater -net $net -load_pins $pin \
    -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name $name -net_name ${name}_y
  set after [get_property [get_pins $pin_name] slew_max]
  utl::info FLW 125 [format "Repeater %s at (%.1f, %.1f) um ahead of %s: slew %.1f to %.1f ps at SS" \
    $name [dbu_to_um $x] [dbu_to_um $y] $pin_name $before $after]
  lappend edits [format "slew\t%s\t%.1f ps\t%.1f ps\t%s" $pin_name $before $after $name]
}
eco_step slew

# Chain ends: the flop behind each scan output, through buffers and
# inverters, and the pin or port on its output net that leads there
proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# {flop load}: the flop whose output reaches the net through buffers, and
# the load of the flop's own net on that way (a port or a buffer's input)
proc flop_behind {net load} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list $inst $load]
    }
    if {![is_buffer $inst]} {
      return {}
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[\d+\]$} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  lassign [flop_behind [$bterm getNet] $bterm] last load
  if {$last eq "" || ![string match $first_stage_pattern [$last getName]]} continue
  set last_si [$last findITerm SI]
  lassign [flop_behind [$last_si getNet] $last_si] previous
  if {$previous eq ""} {
    error "Chain of [$bterm getName] ends on [$last getName], and no flop stands before it"
  }
  # previous -> last -> port becomes previous's input -> last -> previous -> port
  set previous_si [$previous findITerm SI]
  set into_previous [$previous_si getNet]
  set into_last [$last_si getNet]
  set out_of_last [[$last findITerm QN] getNet]
  $last_si disconnect
  $last_si connect $into_previous
  $previous_si disconnect
  $previous_si connect $out_of_last
  # The load is a port or a buffer's input; both reconnect alike
  $load disconnect
  $load connect $into_last
  utl::info FLW 126 "[$bterm getName]: the chain's last flops [$previous getName] and [$last getName] change places"
  lappend edits "chain\t[$bterm getName]\t[$last getName]\t[$previous getName]"
}
eco_step chains

# Nothing to do: the input passes on unchanged
if {![llength $edits]} {
  utl::info FLW 127 "Nothing to mend: the ECO database passes on unchanged."
  set handle [open $work/edits.tsv w]
  close $handle
  file copy -force [stage_database eco] $output
  file mtime $output [clock seconds]
  exit
}
set handle [open $work/edits.tsv w]
puts $handle [join $edits \n]
close $handle
puts [join $edits \n]

# Legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lassign [$inst getLocation] x y
    utl::info FLW 128 [format "New %s %s at (%.2f, %.2f) um" [[$inst getMaster] getName] [$inst getName] [dbu_to_um $x] [dbu_to_um $y]]
  }
}
eco_step detailed_placement

# Wires of the changed nets go, and their global routes become the guides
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
utl::info FLW 129 "[llength $changed] nets changed, wires of [destroy_wires $changed] destroyed: [join $changed { }]"
set handle [open $work/changed_nets.txt w]
puts $handle [join $changed \n]
close $handle
rename ::design_is_routed {}
rename ::flow_design_is_routed ::design_is_routed
tile_global_route -end_incremental -congestion_report_file $work/congestion.rpt
eco_step incremental_route

# Detailed route of the changed nets. The router can stop with DRT-1231 (a
# pin without access point) on a net that nothing here touched; the wires
# of each such net go and the route runs again.
set attempts 3
while {1} {
  set failed [catch {
    tee -variable route_log [list detailed_route -output_drc $work/drc.rpt \
      -droute_end_iter $route_iterations -verbose 1]
  } message]
  if {!$failed} break
  set blocked {}
  foreach {line pin} [regexp -all -inline -line {Pin (\S+) does not have access point} $route_log] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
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
  utl::warn FLW 130 "Pins without access on [llength $blocked] nets, wires of [destroy_wires $blocked] destroyed: [join $blocked { }]"
}
eco_step detailed_route

# The database comes before extraction, which drops the router's patches
write_db $output.partial
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $work/$design_top.spef
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $work/$design_top.spef
}
set figures_after [figures]
set handle [open $work/drc.rpt]
set router_violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
eco_step extraction

set lines [list [format "%-20s %12s %12s" func before after]]
dict for {name value} $figures_before {
  lappend lines [format "%-20s %12.1f %12.1f" $name $value [dict get $figures_after $name]]
}
lappend lines [format "%-20s %12s %12d" router_violations "" $router_violations]
lappend lines [format "%-20s %12s %12d" nets_rerouted "" [llength $changed]]
foreach edit $edits {
  set fields [split $edit \t]
  if {[lindex $fields 0] in {hold slew}} {
    set pin [get_pins [lindex $fields 1]]
    set value [expr {[lindex $fields 0] eq "hold" ? [get_property $pin slack_min] : [get_property $pin slew_max]}]
    lappend lines [format "%-5s %-70s %8.1f ps routed" [lindex $fields 0] [lindex $fields 1] $value]
  }
}
set handle [open $work/figures.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
report_stage route_eco $work/route_eco.rpt [expr {[clock seconds] - $::flow_start}]
file rename -force $output.partial $output
