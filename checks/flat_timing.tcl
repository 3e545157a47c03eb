# ===========================================================================
# flat_timing.tcl : the whole hierarchy timed flat in OpenSTA
# ===========================================================================
# The top's netlist links the tile's netlist in place of its abstract, and
# one SPEF holds the parasitics of the top and of every tile instance. One
# corner and one mode a session, and both setup and hold are judged at each
# corner, as sign-off judges them.

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set build  [check_setting CHECK_BUILD build]
set estimate [expr {[check_setting CHECK_PARASITICS extracted] eq "estimate"}]
source flow/lib/kit.tcl
source flow/promontory/setup.tcl

# Cells, SRAM and netlists of both levels
define_corners $corner
foreach library [kit_liberty [dict get $timing_corners $corner] $kit_vts] {
  read_liberty $library
}
read_liberty [require_file $kit_platform/lib/NLDM/$sram_master.lib]
set tile_netlist [stage_file $tile_master v]
set top_netlist  [stage_file $design_top v]
note "netlists $top_netlist $tile_netlist"
read_verilog $tile_netlist
read_verilog $top_netlist
link_design $design_top

set tiles [get_cells -filter "ref_name == $tile_master" *]
if {[llength $tiles] != 8} {
  error "[llength $tiles] instances of $tile_master, 8 expected"
}
set flat_macro_masters [list $sram_master]
set flat_tile_names {}
foreach tile $tiles {
  if {![llength [get_cells -quiet [get_full_name $tile]/*]]} {
    error "[get_full_name $tile] is linked as a black box"
  }
  lappend flat_tile_names [get_full_name $tile]
}

# ---------------------------------------------------------------------------
# One SPEF for the hierarchy
# ---------------------------------------------------------------------------
# Each boundary net is joined from the top's part and the tile's part at the
# tile pin. Read after the tiles' SPEF, the top's replaces the tile's part of
# every boundary net, and the driver inside the tile sees neither the top's
# wire nor its loads. Read before, OpenSTA 3.1 joins them through its -path
# handling alone, so the joined file is written here and checked below.
# It is written once and reused while its inputs are unchanged.
set stage [check_setting CHECK_STAGE final]
set flat_folder [check_setting CHECK_OUT build/checks]/flat_timing_$stage
set flat_spef   $flat_folder/$design_top.spef
set flat_stamp  $flat_folder/$design_top.spef.stamp
set pins_file   $flat_folder/tile_pins.txt

if {$estimate} {
  note "no parasitics read: wires are not counted, so every figure is an estimate"
  figure parasitics 0
} else {
  set tile_spef [stage_file $tile_master spef]
  set top_spef  [stage_file $design_top spef]
  file mkdir $flat_folder

  # Outer net of every tile pin
  set pin_lines {}
  foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        lappend pin_lines "[get_full_name $tile] [get_name $pin] [get_full_name $net]"
      }
    }
  }

  # Reuse while the inputs are unchanged
  set stamp {}
  foreach path [list $top_spef $tile_spef checks/flat_spef.py] {
    lappend stamp [file normalize $path] [file size $path] [file mtime $path]
  }
  lappend stamp [join $pin_lines \n]
  set previous {}
  if {[file exists $flat_spef] && [file exists $flat_stamp]} {
    set channel [open $flat_stamp]
    set previous [read $channel]
    close $channel
  }

  if {$previous eq $stamp} {
    note "flat SPEF $flat_spef reused"
  } else {
    file delete $flat_stamp
    set channel [open $pins_file w]
    puts $channel [join $pin_lines \n]
    close $channel
    set start [clock seconds]
    set python [check_setting PYTHON_EXE python3]
    if {[catch {exec $python checks/flat_spef.py --top $top_spef --tile $tile_spef \
                  --master $tile_master --tile-pins $pins_file --out $flat_spef 2>@1} output]} {
      error "flat SPEF not written: $output"
    }
    puts $output
    note "flat SPEF $flat_spef written in [expr {[clock seconds] - $start}] s"
    set channel [open $flat_stamp w]
    puts -nonewline $channel $stamp
    close $channel
  }

  set start [clock seconds]
  read_spef $flat_spef
  note "flat SPEF read in [expr {[clock seconds] - $start}] s"
  figure parasitics 1
  set ::clock_tree_built 1
}

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------
# Every driver with a load must be annotated whole, so both limits are 0. A
# driver without a load times nothing and is left out: the CTS dummy loads,
# whose output is open, tie cells without a load and unused AHB-Lite inputs.
proc driver_loads {pin} {
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set term [$pin term]
    if {$term ne "NULL"} {
      set net [$term net]
    }
  }
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr loads
    }
  }
  $iterator finish
  return $loads
}

if {!$estimate} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set section ""
  set drivers(unannotated) {}
  set drivers(partial)     {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> found(unannotated)]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> found(partial)]} {
      set section partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      lappend drivers($section) $name
    } elseif {[string trim $line] ne "" && !($section eq "partial" && [regexp {^  \S+$} $line])} {
      error "unreadable parasitic annotation line: $line"
    }
  }
  foreach section {unannotated partial} {
    if {![info exists found($section)] || $found($section) != [llength $drivers($section)]} {
      error "unreadable parasitic annotation report"
    }
  }

  # Unannotated drivers by load and by kind
  set loaded {}
  set kinds [dict create]
  foreach name $drivers(unannotated) {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [sta::find_pin $name]
    }
    if {$pin eq "" || $pin eq "NULL"} {
      error "unannotated driver $name not found"
    }
    if {[driver_loads $pin]} {
      lappend loaded $name
      continue
    }
    if {[$pin is_top_level_port]} {
      set kind "input port without a load"
    } elseif {[$pin net] eq "NULL"} {
      set kind "cell output left open"
    } else {
      set kind "cell output whose net has no load"
    }
    dict lappend kinds $kind $name
  }

  figure unannotated_drivers              $found(unannotated)
  figure unannotated_drivers_without_load [expr {$found(unannotated) - [llength $loaded]}]
  figure partially_annotated_drivers      $found(partial)
  dict for {kind names} $kinds {
    note [format "%5d %s, such as %s" [llength $names] $kind [lindex $names 0]]
  }
  if {[llength $loaded] || $found(partial)} {
    foreach name [lrange [concat $loaded $drivers(partial)] 0 9] {
      note "not annotated whole: $name"
    }
    error "[llength $loaded] unannotated and $found(partial) partially annotated drivers with a load"
  }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The mode's constraints are read from a copy that also sources
# top_registers.tcl, so that their port budgets count from the top's own
# registers and not from a tile flop.
set helper_line "source /opt/signoff/sdc.tcl"
set channel [open constraints/$design_top.$mode.sdc]
set sdc_lines [split [read $channel] \n]
close $channel
set helper_at [lsearch -all -exact $sdc_lines $helper_line]
if {[llength $helper_at] != 1} {
  error "constraints/$design_top.$mode.sdc: [llength $helper_at] lines '$helper_line', 1 expected"
}
set sdc_lines [linsert $sdc_lines [expr {[lindex $helper_at 0] + 1}] "source checks/top_registers.tcl"]
file mkdir $flat_folder
set flat_sdc $flat_folder/$design_top.$mode.$corner.sdc
set channel [open $flat_sdc w]
puts -nonewline $channel [join $sdc_lines \n]
close $channel

# With the specification's 5% on-chip variation
read_sdc $flat_sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# Each clock's reference register, once the tree is timed
if {!$estimate && ![array exists ::clock_arrival::chosen]} {
  error "no reference register chosen by the constraints"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  if {[lindex [split $label /] 0] in $flat_tile_names
      || [[[$pin instance] cell] name] in $flat_macro_masters} {
    error "the budgets of $clock count from $label, a macro pin or a tile flop"
  }
  note [format "budgets of %s from %s, mean arrival at the top's registers %.1f ps" \
          $clock $label [mean_clock_arrival $clock]]
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  if {![string is double -strict $wns] || ![string is double -strict $tns] || abs($wns) > 1e29} {
    error "no $check slack found in $mode at $corner"
  }
  figure flat_${check}_wns_${mode}_${corner}_ps [format %.1f $wns]
  figure flat_${check}_tns_${mode}_${corner}_ps [format %.1f $tns]
  if {$wns < 0} {
    miss [format "%s slack %.1f ps in %s at %s, total %.1f ps" $check $wns $mode $corner $tns]
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1
  }
}
