# ===========================================================================
# clock_tree.tcl : clock insertion and skew across the levels
# ===========================================================================
# A tile's flops are placed, at the top, by its view's clock-tree paths
# after the top's arrival at its clock pin, as the top's timing places
# them. Insertion figures take the SDC's early derate for the minimum and
# its late derate for the maximum. A skew is the spread of late arrivals,
# and an OCV skew the latest late arrival less the earliest early one. The
# top's bounds are those of the floorplan's clock-tree section.

set block_name $::env(CHECK_BLOCK)
set corner     $::env(CHECK_CORNER)
source flow/lib/kit.tcl
source flow/$block_name/setup.tcl
set ::clock_tree_built 1

# Design and parasitics at one corner
define_corners $corner
foreach library [kit_liberty [string toupper $corner] $kit_vts] {
  read_liberty $library
}
if {$block_name eq "promontory"} {
  foreach library [dict get $view_macro_liberty $corner] {
    read_liberty [require_file $library]
  }
}
set database [block_database $block_name]
if {[file tail [file dirname $database]] in {floorplan place}} {
  error "$database holds no clock tree yet"
}
read_db $database
set spef [file rootname $database].spef
if {[check_setting CHECK_PARASITICS extracted] eq "estimate"} {
  read_kit_rc ""
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  note "parasitics estimated from placement, not extracted"
} else {
  read_spef [require_file $spef]
}
read_sdc constraints/$block_name.func.sdc
set_propagated_clock [all_clocks]

# Early and late rise arrival at a pin in ps, or nothing when no clock
# arrives. Arrivals exist only once a slack has been asked for.
sta::worst_slack -max
proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Spread of arrivals over pins: least and most of the early and of the late
# arrivals, the mean late arrival and the count
proc spread {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    set min [arrival $pin min]
    set max [arrival $pin max]
    if {$min eq "" || $max eq ""} {
      error "no clock arrives at [get_full_name $pin]"
    }
    lappend early $min
    lappend late $max
  }
  if {![llength $early]} {
    error "no clock pins to measure"
  }
  return [dict create \
    early_min [tcl::mathfunc::min {*}$early] early_max [tcl::mathfunc::max {*}$early] \
    late_min  [tcl::mathfunc::min {*}$late]  late_max  [tcl::mathfunc::max {*}$late] \
    late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    count     [llength $early]]
}

proc mean_early {pins} {
  set times {}
  foreach pin $pins {
    lappend times [arrival $pin min]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Insertion, skew and OCV skew of one group of pins
proc report_spread {name arrivals} {
  dict with arrivals {
    figure ${name}_insertion_min_${::corner}_ps [format %.1f $early_min]
    figure ${name}_insertion_max_${::corner}_ps [format %.1f $late_max]
    figure ${name}_skew_${::corner}_ps [format %.1f [expr {$late_max - $late_min}]]
    figure ${name}_ocv_skew_${::corner}_ps [format %.1f [expr {$late_max - $early_min}]]
  }
}

proc registers_of {clock skip} {
  set pins {}
  set options [expr {$clock eq "" ? {} : [list -clock $clock]}]
  foreach pin [all_registers -clock_pins {*}$options] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $skip} {
      lappend pins $pin
    }
  }
  return $pins
}

# A register that no clock reaches is missing data, not a smaller spread
set macros {}
if {$block_name eq "promontory"} {
  set macros [list $tile_master $sram_master]
}
set clocked 0
foreach clock [all_clocks] {
  incr clocked [llength [registers_of [get_name $clock] $macros]]
}
set registers [llength [registers_of "" $macros]]
if {$clocked != $registers} {
  error "[expr {$registers - $clocked}] of $registers registers have no clock"
}

# ---------------------------------------------------------------------------
# Tile: insertion to its own flops
# ---------------------------------------------------------------------------
if {$block_name eq "correlator_tile"} {
  set arrivals [spread [registers_of clk {}]]
  figure tile_flops_$corner [dict get $arrivals count]
  report_spread tile $arrivals
  return
}

# ---------------------------------------------------------------------------
# Top: arrival at every tile and SRAM, and the whole hierarchy
# ---------------------------------------------------------------------------
# The tile's clock-tree paths, rising, from its view at this corner
set handle [open [require_file [lindex [dict get $view_macro_liberty $corner] 0]]]
set view [read $handle]
close $handle
set inside {}
foreach path {min max} {
  set pattern [string map [list PATH $path] {timing_type\s*:\s*"?PATH_clock_tree_path"?\s*;[^\}]*?values\s*\(\s*"\s*([0-9.eE+-]+)}]
  if {![regexp $pattern $view -> value]} {
    error "no ${path}_clock_tree_path in the tile's $corner view"
  }
  dict set inside $path $value
}
figure tile_view_min_${corner}_ps [format %.1f [dict get $inside min]]
figure tile_view_max_${corner}_ps [format %.1f [dict get $inside max]]

# The top's own flops on each clock
foreach clock {clk hclk} {
  set arrivals [spread [registers_of $clock $macros]]
  dict set top $clock $arrivals
  figure top_${clock}_flops_$corner [dict get $arrivals count]
  report_spread top_$clock $arrivals
}
set top_mean [dict get $top clk late_mean]
set top_early_mean [mean_early [registers_of clk $macros]]
figure top_clk_mean_${corner}_ps [format %.1f $top_mean]

set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == $tile_master" *] -filter "name == clk"]
if {[llength $tile_pins] != 8} {
  error "[llength $tile_pins] tile clock pins, 8 expected"
}
set hierarchy {early_min {} late_max {}}
set tile_offsets {}
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $tile_pins] {
  set early [arrival $pin min]
  set late [arrival $pin max]
  set name [get_name [get_cells -of_objects $pin]]
  figure ${name}_clk_early_${corner}_ps [format %.1f $early]
  figure ${name}_clk_late_${corner}_ps [format %.1f $late]
  dict lappend hierarchy early_min [expr {$early + [dict get $inside min]}]
  dict lappend hierarchy late_max [expr {$late + [dict get $inside max]}]
  # The tile's earliest and latest flops against the top's registers
  lappend tile_offsets [list $name \
    [expr {$early + [dict get $inside min] - $top_early_mean}] \
    [expr {$late + [dict get $inside max] - $top_mean}]]
}
report_spread tile_pin [spread $tile_pins]

set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" -hierarchical *] -filter "name == clk"]
if {[llength $sram_pins] != 8} {
  error "[llength $sram_pins] SRAM clock pins, 8 expected"
}
report_spread sram_pin [spread $sram_pins]
set sram_leads {}
foreach pin $sram_pins {
  lappend sram_leads [list [get_full_name [get_cells -of_objects $pin]] [expr {$top_mean - [arrival $pin max]}]]
}

# Every flop of the hierarchy on clk
dict lappend hierarchy early_min [dict get $top clk early_min]
dict lappend hierarchy late_max [dict get $top clk late_max]
set earliest [tcl::mathfunc::min {*}[dict get $hierarchy early_min]]
set latest [tcl::mathfunc::max {*}[dict get $hierarchy late_max]]
figure hierarchy_insertion_min_${corner}_ps [format %.1f $earliest]
figure hierarchy_insertion_max_${corner}_ps [format %.1f $latest]
figure hierarchy_ocv_skew_${corner}_ps [format %.1f [expr {$latest - $earliest}]]

# ---------------------------------------------------------------------------
# Bounds
# ---------------------------------------------------------------------------
# Skew at most a tenth of the period among the top's registers. Each
# tile's flops within the clock share of its port budgets of the top's
# mean at SS; at TT and FF the trunk, mostly wire, keeps more of its delay
# than the register trees do, and the tiles may trail further. Each SRAM
# ahead of that mean by its lead.
set period     [get_property [get_clocks clk] period]
set skew_bound [expr {0.10 * $period}]
set tile_bound [expr {$corner eq "ss" ? {-30.0 30.0} : {-30.0 60.0}}]
set sram_lead  {25.0 150.0}

set skew [expr {[dict get $top clk late_max] - [dict get $top clk late_min]}]
if {$skew > $skew_bound} {
  miss [format "top registers' skew %.1f ps at %s, bound %.1f ps" $skew $corner $skew_bound]
}

set worst 0.0
foreach offset $tile_offsets {
  lassign $offset name earliest latest
  figure ${name}_offset_${corner}_ps [format "%+.1f %+.1f" $earliest $latest]
  set worst [expr {max($worst, -$earliest, $latest)}]
  lassign $tile_bound least most
  if {$earliest < $least || $latest > $most} {
    miss [format "%s flops %+.1f to %+.1f ps from the top's mean at %s, bound %+.1f to %+.1f ps" \
      $name $earliest $latest $corner $least $most]
  }
}
figure tile_offset_${corner}_ps [format %.1f $worst]

set leads {}
foreach item $sram_leads {
  lassign $item name lead
  lappend leads $lead
  lassign $sram_lead least most
  if {$lead < $least || $lead > $most} {
    miss [format "%s clock %.1f ps ahead of the top's mean at %s, bound %.1f to %.1f ps" \
      $name $lead $corner $least $most]
  }
}
figure sram_lead_min_${corner}_ps [format %.1f [tcl::mathfunc::min {*}$leads]]
figure sram_lead_max_${corner}_ps [format %.1f [tcl::mathfunc::max {*}$leads]]
