# ===========================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ===========================================================================
# FLOW_BLOCK=NAME FLOW_CHECK=DESIGN.odb|.def openroad -exit check_floorplan.tcl
# Exits with 1 on any miss, and with 2 when it cannot judge.

set flow_block $::env(FLOW_BLOCK)
set design     $::env(FLOW_CHECK)
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$flow_block/setup.tcl
set misses 0

proc miss {text} {
  incr ::misses
  puts "MISS  $text"
}

proc pass {text} {
  puts "ok    $text"
}

# Design
if {![file exists $design]} {
  puts "check_floorplan: no design $design"
  exit 2
}
if {[file extension $design] eq ".def"} {
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs $kit_vts] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Locked routing limits of the block
set limits signoff/$flow_block.limits.toml
if {![file exists $limits]} {
  puts "check_floorplan: no limits file $limits"
  exit 2
}
set handle [open $limits]
set text [read $handle]
close $handle
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> top_layer]
    || ![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer]} {
  puts "check_floorplan: no \[routing\] layers in $limits"
  exit 2
}
set tech [ord::get_db_tech]
proc level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "check_floorplan: no layer $name"
  }
  return [$layer getRoutingLevel]
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect_ratio) > 0.02 * $aspect_ratio} {
  miss [format "outline %.3f:1, target %.2f:1" $ratio $aspect_ratio]
} else {
  pass [format "outline %.1f x %.1f um, %.3f:1" [expr {[$die dx] / $units}] [expr {[$die dy] / $units}] $ratio]
}

# A level that holds hard macros counts them where its settings say how:
# a hardened block by the cells of its own database, any other macro by
# its outline. Without such settings macros do not count.
set macro_cells [dict create]
set macro_blocks [dict create]
if {[info exists macro_databases]} {
  dict for {name path} $macro_databases {
    if {![file exists $path]} {
      miss "no database $path for the cells of $name"
      continue
    }
    set macro_db [odb::dbDatabase_create]
    odb::read_db $macro_db $path
    set cells 0.0
    foreach inst [[[$macro_db getChip] getBlock] getInsts] {
      set master [$inst getMaster]
      if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
      set cells [expr {$cells + [$master getWidth] * [$master getHeight] / $units / $units}]
    }
    dict set macro_cells $name $cells
    dict set macro_blocks $name [[$macro_db getChip] getBlock]
    pass [format "%s holds %.1f um2 of cells (%s)" $name $cells $path]
  }
}

set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {![$master isBlock]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
  } elseif {[dict exists $macro_cells [$master getName]]} {
    set area [expr {$area + [dict get $macro_cells [$master getName]]}]
  } elseif {[info exists macro_databases]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set used [expr {$area / ([$core dx] * [$core dy] / $units / $units)}]

# The target holds on the routed design. Before routing, the tree, hold
# buffers and repair are still to come, so a placed design must leave room
# for the growth that the block's settings plan and not much more.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed || ![info exists area_growth]} {
  set low  [expr {$utilization - $utilization_tolerance}]
  set high [expr {$utilization + $utilization_tolerance}]
  set basis "routed"
} else {
  set low  [expr {$utilization / $area_growth - $utilization_tolerance}]
  set high $utilization
  set basis [format "placed, %.2f growth to come" $area_growth]
}
if {$used < $low || $used > $high} {
  miss [format "utilization %.1f%%, %.1f%% to %.1f%% wanted (%s), target %.1f%%" \
    [expr {100 * $used}] [expr {100 * $low}] [expr {100 * $high}] $basis [expr {100 * $utilization}]]
} else {
  pass [format "utilization %.1f%% (%s), target %.1f%%" [expr {100 * $used}] $basis [expr {100 * $utilization}]]
}
if {$unplaced} {
  miss "$unplaced instances are not placed"
}

# ---------------------------------------------------------------------------
# Keep-outs and macros
# ---------------------------------------------------------------------------
foreach keepout $keepouts {
  lassign $keepout name x1 y1 x2 y2
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x1 * $units && [$box xMin] < $x2 * $units
        && [$box yMax] > $y1 * $units && [$box yMin] < $y2 * $units} {
      incr intruders
    }
  }
  if {$intruders} {
    miss "keep-out $name holds $intruders cells"
  } else {
    pass "keep-out $name is empty"
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set allowed {}
  dict for {pattern orientations} $macro_orientations {
    if {[string match $pattern [$master getName]]} {
      set allowed $orientations
    }
  }
  set orientation [$inst getOrient]
  if {$orientation ni $allowed} {
    miss "macro [$inst getName] is $orientation, allowed: $allowed"
  } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro [$inst getName] is not fixed"
  } else {
    pass "macro [$inst getName] at $orientation"
  }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set edge_layers [dict create \
  left [dict get $pin_layers horizontal] right [dict get $pin_layers horizontal] \
  top [dict get $pin_layers vertical] bottom [dict get $pin_layers vertical]]
set pin_misses 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted {}
  dict for {edge patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend wanted $edge
      }
    }
  }
  if {[llength [lsort -unique $wanted]] != 1} {
    miss "port $name matches edges {$wanted}"
    incr pin_misses
    continue
  }
  set wanted [lindex $wanted 0]
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr boxes
      set layer [[$box getTechLayer] getName]
      set edges {}
      if {[$box xMin] <= [$die xMin]} { lappend edges left }
      if {[$box xMax] >= [$die xMax]} { lappend edges right }
      if {[$box yMin] <= [$die yMin]} { lappend edges bottom }
      if {[$box yMax] >= [$die yMax]} { lappend edges top }
      if {$edges ne [list $wanted]} {
        miss "port $name lies on {$edges}, wanted $wanted"
        incr pin_misses
      } elseif {$layer ne [dict get $edge_layers $wanted]} {
        miss "port $name is on $layer, wanted [dict get $edge_layers $wanted]"
        incr pin_misses
      } elseif {[level $layer] > [level $top_layer]} {
        miss "port $name is on $layer above $top_layer"
        incr pin_misses
      }
    }
  }
  if {!$boxes} {
    miss "port $name has no pin shape"
    incr pin_misses
  }
  incr pins
}
if {!$pin_misses} {
  pass "$pins signal pins on their edges and layers"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  if {[level [lindex $layers 1]] > [level $top_layer]} {
    miss "$kind routing reaches [lindex $layers 1], above $top_layer"
  } else {
    pass "$kind routing [join $layers -], top layer $top_layer"
  }
}
set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
}
if {$highest > [level $top_supply_layer]} {
  miss "supply grid reaches level $highest, above $top_supply_layer"
} elseif {$highest == 0} {
  miss "no supply grid"
} else {
  pass "supply grid tops out at [[$tech findRoutingLayer $highest] getName]"
}
# Routed wires are read by the decoder, since a wire offers no shape list
# in Tcl
set wired 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"
        && [$layer getRoutingLevel] > [level $top_layer]} {
      incr wired
      break
    }
  }
}
if {$wired} {
  miss "$wired signal nets have wiring above $top_layer"
} elseif {$routed} {
  pass "no signal wiring above $top_layer"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each chain is traced from scan_in[i] through buffers and inverters to the
# scan inputs of the next flop, and must end on scan_out[i]. A chain of a
# hardened block enters it at its scan_in[k] pin and leaves at its
# scan_out[k] pin, and the block's own database gives the flops between.
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock]
                && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
        lappend found [list block [list $inst $index]]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
# A level with hardened blocks numbers its own chains after theirs
set first_chain 0
if {[info exists scan_chain_offset]} {
  set first_chain $scan_chain_offset
}
# {own_flops all_flops end}: the chain from a net to the port that ends it,
# or to the first fault, with its flops in this block and in all
proc trace_chain {net limit} {
  set own 0
  set all 0
  while {1} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      return [list $own $all "a fork or an open end after $all flops ([llength $next] successors)"]
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      return [list $own $all $object]
    }
    if {$kind eq "block"} {
      lassign $object inst index
      set inner [block_chain [[$inst getMaster] getName] $index]
      if {$inner < 0} {
        return [list $own $all "[$inst getName]/scan_in\[$index\], whose own chain is not whole"]
      }
      incr all $inner
      set pin [$inst findITerm "scan_out\[$index\]"]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return [list $own $all "[$inst getName]/scan_out\[$index\], left open"]
      }
      set net [$pin getNet]
      continue
    }
    incr own
    incr all
    if {$own > $limit} {
      return [list $own $all "a loop"]
    }
    set net [[$object findITerm QN] getNet]
  }
}

# Flops of chain k of a hardened block, from its own database, or -1
proc block_chain {master index} {
  if {[info exists ::block_chains($master,$index)]} {
    return $::block_chains($master,$index)
  }
  set length -1
  if {[dict exists $::macro_blocks $master]} {
    set inner [dict get $::macro_blocks $master]
    set port [$inner findBTerm "scan_in\[$index\]"]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      set flops 0
      foreach inst [$inner getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
          incr flops
        }
      }
      lassign [trace_chain [$port getNet] $flops] own all end
      if {$end eq "scan_out\[$index\]"} {
        set length $all
      }
    }
  }
  set ::block_chains($master,$index) $length
  return $length
}

set stitched 0
set chain_misses 0
for {set chain 0} {$chain < $first_chain + $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "scan_in\[$chain\] is missing or unconnected"
    incr chain_misses
    continue
  }
  lassign [trace_chain [$port getNet] $flops] own length end
  incr stitched $own
  if {$end ne "scan_out\[$chain\]"} {
    miss "chain $chain ends at $end"
    incr chain_misses
  } elseif {$length > $scan_chain_limit} {
    miss "chain $chain holds $length flops, limit $scan_chain_limit"
    incr chain_misses
  } elseif {$chain < $first_chain && $own == $length} {
    miss "chain $chain passes through no hardened block"
    incr chain_misses
  } else {
    puts "      chain $chain: $length flops, $own of them in this level"
  }
}
if {$stitched != $flops} {
  miss "chains hold $stitched of $flops scan flops"
  incr chain_misses
}
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
    incr plain
  }
}
if {$plain} {
  miss "$plain flops are not scan flops"
  incr chain_misses
}
if {!$chain_misses} {
  pass "[expr {$first_chain + $scan_chains}] chains hold all $flops flops of this level, at most $scan_chain_limit each"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: pass"
exit 0
