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
foreach tile $tiles {
  if {![llength [get_cells -quiet [get_full_name $tile]/*]]} {
    error "[get_full_name $tile] is linked as a black box"
  }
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
set tile_spef $build/$tile_master/final/$tile_master.spef
set top_spef  $build/$design_top/final/$design_top.spef
set flat_folder [check_setting CHECK_OUT build/checks]/flat_timing
set flat_spef   $flat_folder/$design_top.spef
set flat_stamp  $flat_folder/$design_top.spef.stamp
set pins_file   $flat_folder/tile_pins.txt

if {$estimate} {
  note "no parasitics read: wires are not counted, so every figure is an estimate"
  figure parasitics 0
} else {
  require_file $tile_spef
  require_file $top_spef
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

# Constraints of the mode, with the specification's 5% on-chip variation
read_sdc constraints/$design_top.$mode.sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {!$estimate} {
  set_propagated_clock [all_clocks]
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
