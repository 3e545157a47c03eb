# ===========================================================================
# clock.tcl : top-level clock trunk, register branches and macro legs
# ===========================================================================

# The platform estimates clock wires at 51 ohm/um; the tree is routed on
# M4 to M7, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Tree cells in LVT, like the tile's own tree
set clock_buffer  BUFx12_ASAP7_75t_L
set trunk_buffer  BUFx16f_ASAP7_75t_L
set delay_buffer  BUFx2_ASAP7_75t_L
set balance_clock clk

# The clock gates count as macros to the tree builder, which by default
# clusters them four at a time over up to 334 um, so their clusters are
# held to 40 um. The nets to build are added below.
set cts_args [list \
  -macro_clustering_max_diameter 40 \
  -macro_clustering_size 4 \
  -sink_clustering_enable \
  -repair_clock_nets \
  -root_buf $clock_buffer \
  -buf_list [list $clock_buffer]]

# ---------------------------------------------------------------------------
# Database helpers
# ---------------------------------------------------------------------------
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A buffer at x y (dbu) on the input net, driving a new clock net
proc place_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_y]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Trunk buffers along a straight run, about one a trunk pitch, the last at
# its far end. Returns the last buffer's output net.
set trunk_buffers {}
proc trunk_segment {input x0 y0 x1 y1 name} {
  set length [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set count [expr {max(1, int(ceil($length / $::trunk_pitch - 0.05)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
    set net [place_clock_buffer $::trunk_buffer ${name}_$i $net $x $y]
    lappend ::trunk_buffers ${name}_$i
  }
  return $net
}

# A point just outside a macro, level with its pin, on the pin's edge
proc beside_pin {iterm} {
  set box [[$iterm getInst] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  lassign [$iterm getAvgXY] found x y
  set gap [dbu 1.0]
  set edges [list \
    [expr {abs($x - [$box xMin])}] [list [expr {[$box xMin] - 2 * $gap}] $y] \
    [expr {abs($x - [$box xMax])}] [list [expr {[$box xMax] + $gap}] $y] \
    [expr {abs($y - [$box yMin])}] [list $x [expr {[$box yMin] - 2 * $gap}]] \
    [expr {abs($y - [$box yMax])}] [list $x [expr {[$box yMax] + $gap}]]]
  set nearest ""
  foreach {distance point} $edges {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      lassign $point x y
    }
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2 * $gap)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2 * $gap)}]
  return [list $x $y]
}

# Delay buffers ahead of a pin, beside its instance. insert_buffer crashed
# on a net with the pin as its only load (signal 11), so the chain is built
# in the database.
set delay_index 0
proc delay_pin {iterm count} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] isBlock]} {
    lassign [beside_pin $iterm] x y
  }
  for {set i 0} {$i < $count} {incr i} {
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect [place_clock_buffer $::delay_buffer clkdelay_[incr ::delay_index] $net $x $y]
  }
}

# Late rise arrival at a pin at the first corner, or nothing while unclocked
proc pin_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {[string is double -strict $time]} {
    return $time
  }
  return ""
}

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------
# The tree builder balances every load that is not a register against the
# slowest one, which put the tiles' flops and the top's registers 1.2 ns
# after the root (P5). The tiles take the trunk below, and the SRAMs legs
# from the register tree once it is balanced.
set block [ord::get_db_block]
set tile_clock_pins {}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_master} {
    lappend tile_clock_pins [$inst findITerm clk]
  } elseif {$master eq $sram_master} {
    lappend sram_clock_pins [$inst findITerm clk]
  } else {
    continue
  }
  [$inst findITerm clk] disconnect
}

# The tile's latest internal arrival at SS, from its view
proc tile_clock_latency {corner} {
  set handle [open [lindex [dict get $::macro_liberty $corner] 0]]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type\s*:\s*"?max_clock_tree_path"?\s*;[^\}]*?values\s*\(\s*"\s*([0-9.eE+-]+)} $text -> latency]} {
    error "clock: no max_clock_tree_path in the tile's $corner view"
  }
  return $latency
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# The placer puts a gate near its enable logic, up to 101 um from its
# registers (P38), and the builder grows the gated branch from there, so
# each gate moves to its registers' centroid. Gates in LVT, like the
# buffers around them.
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} continue
  $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  set flavour [[ord::get_db] findMaster [regsub {_R$} [[$inst getMaster] getName] _L]]
  if {$flavour ne "NULL"} {
    $inst swapMaster $flavour
  }
  lappend gates $inst
}
detailed_placement

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# From a buffer at the clock port the trunk runs down the column channel to
# the middle of the tile rows. There one buffer drives a junction buffer in
# the channel beside each row's corridor, each junction a buffer on the
# corridor halfway between its row's two clock pins, and that buffer both
# pins. Every tile pin is five buffers from the port.
set trunk_pitch 135.0

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port [$block findBTerm $balance_clock]
set port_box [[lindex [$port getBPins] 0] getBBox]
set root_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set root_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]
set root_net [$port getNet]
set root [place_clock_buffer $trunk_buffer clkbuf_root $root_net $root_x $root_y]
lappend trunk_buffers clkbuf_root

# Tile rows by the height of their clock pins
set tile_rows [dict create]
set edges {}
foreach iterm $tile_clock_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend tile_rows $y $iterm
  set box [[$iterm getInst] getBBox]
  lappend edges [list [$box xMin] [$box xMax]]
}
set row_keys [lsort -integer [dict keys $tile_rows]]

# Column channel in the widest gap between the tiles' x extents
set edges [lsort -integer -index 0 $edges]
set widest -1
set reach [lindex $edges 0 1]
foreach edge [lrange $edges 1 end] {
  lassign $edge low high
  if {$low - $reach > $widest} {
    set widest [expr {$low - $reach}]
    set channel_x [expr {($low + $reach) / 2}]
  }
  set reach [expr {max($reach, $high)}]
}

# Each row's corridor runs through the middle of the gap above its tiles
set row_bottoms {}
set row_tops {}
foreach key $row_keys {
  set box [[[lindex [dict get $tile_rows $key] 0] getInst] getBBox]
  lappend row_bottoms [$box yMin]
  lappend row_tops [$box yMax]
}
set corridor [expr {[lindex $row_bottoms 1] - [lindex $row_tops 0]}]
set row_corridors {}
foreach top $row_tops {
  lappend row_corridors [expr {$top + $corridor / 2}]
}

# Spine, junctions, corridor legs
set trunk_middle [expr {([lindex $row_corridors 0] + [lindex $row_corridors end]) / 2}]
set trunk [trunk_segment $root $channel_x $root_y $channel_x $trunk_middle clkbuf_trunk]
set row_junctions {}
set tile_legs {}
foreach key $row_keys corridor_y $row_corridors {
  set row [llength $row_junctions]
  set junction [trunk_segment $trunk $channel_x $trunk_middle $channel_x $corridor_y clkbuf_junction$row]
  lappend row_junctions $junction
  set pins [dict get $tile_rows $key]
  set xs {}
  foreach iterm $pins {
    lappend xs [lindex [$iterm getAvgXY] 1]
  }
  set middle [expr {round([mean $xs])}]
  set leg [trunk_segment $junction $channel_x $corridor_y $middle $corridor_y clkbuf_corridor$row]
  foreach iterm $pins {
    set x [lindex [$iterm getAvgXY] 1]
    set net $leg
    if {[microns [expr {abs($x - $middle)}]] > $trunk_pitch} {
      set net [trunk_segment $leg $middle $corridor_y $x $corridor_y clkbuf_[[$iterm getInst] getName]]
    }
    $iterm connect $net
    lappend tile_legs $iterm
  }
}

# ---------------------------------------------------------------------------
# Register branches
# ---------------------------------------------------------------------------
# The registers and gates above the tile rows form the strip's branch, and
# those beside and between the tiles one branch a row. Each branch starts
# at a buffer of its own, which is hung on the trunk once the tree is
# built. The builder grows a tree on each branch net and on each gate's
# net, and leaves the trunk as it stands.
set strip_bottom [expr {[lindex $row_tops end] + $corridor}]
set branch_nets [dict create strip [place_clock_buffer $clock_buffer clkbuf_strip $root $root_x $root_y]]
foreach junction $row_junctions corridor_y $row_corridors {
  set row [expr {[dict size $branch_nets] - 1}]
  dict set branch_nets row$row [place_clock_buffer $clock_buffer clkbuf_branch$row $junction $channel_x $corridor_y]
}

proc sink_branch {inst} {
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= $::strip_bottom} {
    return strip
  }
  set row 0
  foreach bottom [lrange $::row_bottoms 1 end] {
    if {$y < $bottom} break
    incr row
  }
  return row$row
}

foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clkbuf_root"} continue
  set branch [sink_branch [$iterm getInst]]
  $iterm disconnect
  $iterm connect [dict get $branch_nets $branch]
}

# Nets for the builder: the branches, every gate's net and the other clocks
set tree_nets {}
dict for {branch net} $branch_nets {
  lappend tree_nets [$net getName]
}
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
foreach clock [all_clocks] {
  if {[get_name $clock] eq $balance_clock} continue
  foreach source [get_property $clock sources] {
    lappend tree_nets [[[$block findBTerm [get_name $source]] getNet] getName]
  }
}
lappend cts_args -clk_nets [join $tree_nets " "]

# ---------------------------------------------------------------------------
# Leaves
# ---------------------------------------------------------------------------
# The row branches have few registers, spread along the corridors and the
# insets, and the builder left leaf nets up to 80 um long there, with
# 130 ps of slew on the scan output stages in the west inset. Each leaf net
# over the slew limit gets one buffer at the centroid of its loads in each
# square of the leaf reach.
set leaf_slew  40.0
set leaf_reach 30.0

proc split_leaves {} {
  estimate_parasitics -placement
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $::tile_master || $master eq $::sram_master} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $::leaf_slew} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set nets [$net getName] $net
    }
  }
  set reach [dbu $::leaf_reach]
  set added 0
  dict for {name net} $nets {
    set squares [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      dict lappend squares [list [expr {$x / $reach}] [expr {$y / $reach}]] $iterm
    }
    dict for {square iterms} $squares {
      set xs {}
      set ys {}
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set leaf [place_clock_buffer $::clock_buffer clkbuf_leaf[incr added] $net [mean $xs] [mean $ys]]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $leaf
      }
    }
  }
  utl::info FLW 40 "[dict size $nets] leaf nets over [format %.0f $::leaf_slew] ps of slew, $added leaf buffers"
}

# ---------------------------------------------------------------------------
# Register target
# ---------------------------------------------------------------------------
# Every register of the top aims at the tiles' pin arrival plus the tiles'
# own latency, so that the tiles' latest flops and the top's registers are
# clocked together at SS.
set delay_step 19.5

proc tile_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach iterm $::tile_legs {
    lappend arrivals [pin_arrival [get_pins [[$iterm getInst] getName]/clk]]
  }
  return $arrivals
}

# The rows beside the trunk's middle arrive first; each corridor buffer is
# delayed to the latest row, short of it.
proc trim_tiles {} {
  set arrivals [tile_arrivals]
  utl::info FLW 41 "Tile clocks before trimming (ps): [lmap time $arrivals {format %.1f $time}]"
  set latest [tcl::mathfunc::max {*}$arrivals]
  foreach iterm $::tile_legs time $arrivals {
    set driver [net_driver [$iterm getNet]]
    set count [expr {int(floor(($latest - $time) / $::delay_step))}]
    if {$count > 0 && ![info exists trimmed($driver)]} {
      delay_pin [$driver findITerm A] $count
    }
    set trimmed($driver) 1
  }
}

# Late arrivals of the registers below each buffer or gate of a branch,
# keyed by its name
proc subtree_arrivals {} {
  set below [dict create]
  foreach pin [all_registers -clock $::balance_clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $::tile_master || $master eq $::sram_master || [string match ICG* $master]} continue
    set time [pin_arrival $pin]
    if {$time eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      dict lappend below [$driver getName] $time
      if {[$driver getName] in $::branch_roots} break
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      set net [$input getNet]
    }
  }
  return $below
}

# ---------------------------------------------------------------------------
# Branch legs
# ---------------------------------------------------------------------------
# Each branch hangs on the trunk, through one trunk buffer, at the deepest
# point from which its slowest register still meets the target. Its
# registers then carry as much of the trunk as they can and fewer delay
# buffers. A row's branch hangs only on the path that feeds its own tiles.
# The leg's overhead is estimated, then measured, and the branch hung again.
set hang_margin 10.0

proc deepest_tap {taps x y target depth overhead reference} {
  set best {}
  foreach tap $taps {
    lassign $tap tap_x tap_y net arrival tap_name
    set distance [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    if {$distance > 1.5 * $::trunk_pitch} continue
    set estimate [expr {$arrival + $overhead + 0.3 * ($distance - $reference) + $depth}]
    if {$estimate > $target - $::hang_margin} continue
    if {![llength $best] || $estimate > [lindex $best 0]} {
      set best [list $estimate $tap $distance]
    }
  }
  return $best
}

proc hang_branch {branch name below taps target} {
  set block [ord::get_db_block]
  set root [$block findInst $name]
  set input [$root findITerm A]
  set depth [expr {[tcl::mathfunc::max {*}[dict get $below $name]] - [pin_arrival [get_pins $name/A]]}]
  lassign [$root getLocation] x y

  set pattern {^clkbuf_(root|trunk_[0-9]+)$}
  if {[regexp {^row([0-9]+)$} $branch -> row]} {
    set pattern "^clkbuf_(root|trunk|junction$row|corridor$row)(_\[0-9\]+)?\$"
  }
  set own {}
  foreach tap $taps {
    if {[regexp $pattern [lindex $tap 4]]} {
      lappend own $tap
    }
  }
  set choice [deepest_tap $own $x $y $target $depth 30.0 0.0]
  if {![llength $choice]} {
    utl::warn FLW 42 [format "%s is %.1f ps deep and stays where it hangs" $name $depth]
    return
  }

  set old [$input getNet]
  $input disconnect
  $input connect [place_clock_buffer $::trunk_buffer clkbuf_hang_$name [lindex $choice 1 2] {*}[lrange [lindex $choice 1] 0 1]]
  set leg [$block findInst clkbuf_hang_$name]
  set kept {}
  for {set round 1} {$round <= 2} {incr round} {
    lassign $choice estimate tap distance
    estimate_parasitics -placement
    set latest [tcl::mathfunc::max {*}[dict get [subtree_arrivals] $name]]
    if {$latest <= $target && (![llength $kept] || $latest > [lindex $kept 0])} {
      set kept [list $latest $tap]
    }
    set overhead [expr {$latest - [lindex $tap 3] - $depth}]
    set next [deepest_tap $own $x $y $target $depth $overhead $distance]
    if {![llength $next] || [lindex $next 1 4] eq [lindex $tap 4]} break
    set choice $next
    [$leg findITerm A] disconnect
    [$leg findITerm A] connect [lindex $choice 1 2]
    $leg setLocation {*}[lrange [lindex $choice 1] 0 1]
  }

  if {![llength $kept]} {
    set net [$input getNet]
    odb::dbInst_destroy $leg
    odb::dbNet_destroy $net
    $input connect $old
    utl::warn FLW 42 [format "%s is %.1f ps deep and stays where it hangs" $name $depth]
    return
  }
  lassign $kept latest tap
  [$leg findITerm A] disconnect
  [$leg findITerm A] connect [lindex $tap 2]
  $leg setLocation {*}[lrange $tap 0 1]
  utl::info FLW 43 [format "%s (%.1f ps deep) hangs on %s, latest register %.1f ps" \
    $name $depth [lindex $tap 4] $latest]
}

proc hang_branches {target} {
  estimate_parasitics -placement
  set below [subtree_arrivals]
  set taps {}
  foreach name $::trunk_buffers {
    set inst [[ord::get_db_block] findInst $name]
    lappend taps [list {*}[$inst getLocation] [[$inst findITerm Y] getNet] \
      [pin_arrival [get_pins $name/Y]] $name]
  }
  dict for {branch net} $::branch_nets {
    hang_branch $branch [[net_driver $net] getName] $below $taps $target
  }
}

# ---------------------------------------------------------------------------
# Delay pads
# ---------------------------------------------------------------------------
# Each branch is delayed from the top down: a buffer or gate whose latest
# register is early by at least one delay buffer gets that many ahead of
# its input, and the buffers and gates below it are then judged with that
# delay added.
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master] || [regexp {^(BUF|INV|CKINV)} $master]} {
      lappend children $iterm
    }
  }
  return $children
}

proc pad_subtree {iterm below target shift} {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {![dict exists $below $name]} return
  set latest [expr {[tcl::mathfunc::max {*}[dict get $below $name]] + $shift}]
  set count [expr {int(floor(($target - $latest) / $::delay_step + 0.3))}]
  if {$count > 0} {
    delay_pin $iterm $count
    set shift [expr {$shift + $count * $::delay_step}]
    incr ::padded $count
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  foreach child [clock_children [$output getNet]] {
    pad_subtree $child $below $target $shift
  }
}

# ---------------------------------------------------------------------------
# SRAM legs
# ---------------------------------------------------------------------------
# Each SRAM leads the registers' target so that its 50 ps of hold on every
# input is met at FF without buffers. Its leg of two buffers hangs on the
# nearest buffer of the strip's ungated tree that is early enough, and
# delay buffers beside the pin make up the rest, in two rounds.
set sram_clock_lead 100.0
set sram_leg        90.0

# Buffers of the strip's tree that no gate lies above, as {x y net arrival}
proc strip_taps {} {
  set taps {}
  set nets [list [[[[ord::get_db_block] findInst clkbuf_strip] findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      if {[[$inst getMaster] getName] ne $::clock_buffer} continue
      set arrival [pin_arrival [get_pins [$inst getName]/Y]]
      if {$arrival ne ""} {
        lappend taps [list {*}[$inst getLocation] $output $arrival]
      }
    }
  }
  return $taps
}

proc hang_srams {target} {
  set block [ord::get_db_block]
  set taps [strip_taps]
  set strip [[[$block findInst clkbuf_strip] findITerm Y] getNet]
  set legs {}
  set index 0
  foreach iterm $::sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set nearest {}
    foreach tap $taps {
      lassign $tap tap_x tap_y net arrival
      if {$arrival > $target - $::sram_leg} continue
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $net $tap_x $tap_y]
      }
    }
    if {![llength $nearest]} {
      error "clock: no buffer of the strip's tree is early enough for [[$iterm getInst] getName]"
    }
    lassign $nearest distance net tap_x tap_y
    set far [place_clock_buffer $::clock_buffer clkbuf_macro${index}_tap $net $tap_x $tap_y]
    lassign [beside_pin $iterm] pin_x pin_y
    $iterm connect [place_clock_buffer $::clock_buffer clkbuf_macro${index}_pin $far $pin_x $pin_y]
    lappend legs [list $iterm [$block findInst clkbuf_macro${index}_pin]]
    incr index
  }

  for {set round 1} {$round <= 2} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    foreach leg $legs {
      lassign $leg iterm near
      set arrival [pin_arrival [get_pins [[$iterm getInst] getName]/clk]]
      set count [expr {int(floor(($target - $arrival) / $::delay_step + 0.5))}]
      if {$count > 0} {
        delay_pin [$near findITerm A] $count
      }
    }
  }
  estimate_parasitics -placement
  foreach leg $legs {
    set name [[[lindex $leg 0] getInst] getName]
    utl::info FLW 47 [format "%s clock at %.1f ps, target %.1f ps" $name \
      [pin_arrival [get_pins $name/clk]] $target]
  }
}

# ---------------------------------------------------------------------------
# After the builder
# ---------------------------------------------------------------------------
proc after_clock_tree {} {
  split_leaves
  trim_tiles

  # Branches hung on the trunk, which loads it a little, then the target
  set latency [tile_clock_latency ss]
  set ::branch_roots {}
  dict for {branch net} $::branch_nets {
    lappend ::branch_roots [[net_driver $net] getName]
  }
  hang_branches [expr {[mean [tile_arrivals]] + $latency}]
  set arrivals [tile_arrivals]
  foreach iterm $::tile_legs time $arrivals {
    utl::info FLW 44 [format "%s clock at %.1f ps" [[$iterm getInst] getName] $time]
  }
  set target [expr {[mean $arrivals] + $latency}]
  utl::info FLW 45 [format "Tiles at %.1f to %.1f ps, latency %.1f ps, registers' target %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $latency $target]

  # Pads in rounds that correct what the last left, the last one legalized
  for {set round 1} {$round <= 4} {incr round} {
    if {$round == 4} {
      detailed_placement
    }
    estimate_parasitics -placement
    set below [subtree_arrivals]
    set ::padded 0
    foreach name $::branch_roots {
      pad_subtree [[[ord::get_db_block] findInst $name] findITerm A] $below $target 0.0
    }
    utl::info FLW 46 "Round $round: $::padded delay buffers"
  }
  estimate_parasitics -placement
  set below [subtree_arrivals]
  foreach name $::branch_roots {
    set times [dict get $below $name]
    utl::info FLW 48 [format "%s: %d registers at %.1f to %.1f ps, mean %.1f ps" $name \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
  }

  hang_srams [expr {$target - $::sram_clock_lead}]
}
