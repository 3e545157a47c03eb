# ===========================================================================
# scan.tcl : top-level chains by clock domain
# ===========================================================================
# The tiles' chains take scan_in and scan_out bits 0 to 71, so the top's
# own flops go on the bits after them, each chain in one clock domain. The
# procedures here take the place of the flow's scan_swap_flops and
# scan_stitch for the top, and are sourced after them.

# The flow's swap with the tiles and SRAMs left alone, whose Liberty makes
# them sequential
proc scan_swap_flops {enable} {
  set db [ord::get_db]
  set enable_net [port_net $enable]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[string match ICG* [$master getName]] || [string match SDF* [$master getName]]} continue
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      error "scan: [$inst getName] is a [$master getName], which has no scan twin"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [ord::get_db_block] [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  utl::info FLW 1 "Swapped $swapped flops for scan flops."
  return $swapped
}

# Scan flops whose clock comes from a port, through buffers, inverters and
# clock gates
proc clock_port_flops {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: no clock port $port"
  }
  set flops {}
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops $inst
        }
      } elseif {[regexp {^(BUF|INV|ICG|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# Nearest-neighbour order from the flop closest to the chain's scan port
proc scan_nearest_order {flops start_x start_y} {
  set points {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend points [list $x $y $flop]
  }
  set order {}
  set x $start_x
  set y $start_y
  while {[llength $points]} {
    set best 0
    set best_distance -1
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $points $best] x y flop
    lappend order $flop
    set points [lreplace $points $best $best]
  }
  return $order
}

# Chains first to first+count-1 over flops, in equal slices from west to east
proc scan_stitch_domain {flops first count limit in_port out_port handle} {
  set block [ord::get_db_block]
  set total [llength $flops]
  if {$total > $count * $limit} {
    utl::warn FLW 4 "$total flops exceed $count chains of $limit."
  }
  set sorted {}
  foreach flop $flops {
    lappend sorted [list [lindex [$flop getLocation] 0] $flop]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set start 0
  for {set slice 0} {$slice < $count} {incr slice} {
    set chain [expr {$first + $slice}]
    set last [expr {($slice + 1) * $total / $count - 1}]
    set members {}
    foreach entry [lrange $sorted $start $last] {
      lappend members [lindex $entry 1]
    }
    set start [expr {$last + 1}]

    set in [$block findBTerm "$in_port\[$chain\]"]
    set port_x 0
    set port_y 0
    foreach bpin [$in getBPins] {
      set box [$bpin getBBox]
      set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    # Every other flop of the tour on the way out and the rest on the way
    # back, so that both ends of the chain lie near its south-edge ports.
    # The last flop drives scan_out in the functional mode too.
    set tour [scan_nearest_order $members $port_x $port_y]
    set order {}
    for {set index 0} {$index < [llength $tour]} {incr index 2} {
      lappend order [lindex $tour $index]
    }
    set length [llength $tour]
    for {set index [expr {$length % 2 ? $length - 2 : $length - 1}]} {$index > 0} {incr index -2} {
      lappend order [lindex $tour $index]
    }

    set net [port_net "$in_port\[$chain\]"]
    set names {}
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $net
      }
      lappend names [$flop getName]
    }

    # The RTL's tie net keeps other loads and the port's name, which the
    # written netlist would join to the port again, so it is renamed first.
    set out [$block findBTerm "$out_port\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $old rename "[$out getName]_tie"
    }
    $out disconnect
    remove_dead_driver $old
    $out connect $net
    puts $handle "$chain [llength $names] $names"
  }
}

# Same arguments as the flow's own: chains counts the top's chains, which
# scan_domains shares out between the clocks
proc scan_stitch {chains limit in_port out_port order_file} {
  set counted 0
  foreach {clock count} $::scan_domains {
    incr counted $count
  }
  if {$counted != $chains} {
    error "scan: scan_domains holds $counted chains, scan_chains $chains"
  }
  # The registers at the tile chains' ends belong to those chains: each
  # shifts in what it captures, its tile's scan-out.
  set stages 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match scan_out_stage* [$inst getName]]} continue
    [$inst findITerm SI] connect [[$inst findITerm D] getNet]
    incr stages
  }
  if {$stages != $::scan_chain_offset} {
    error "scan: $stages tile chain end registers for $::scan_chain_offset tile chains"
  }

  set handle [open $order_file w]
  set first $::scan_chain_offset
  set stitched $stages
  foreach {clock count} $::scan_domains {
    set flops {}
    foreach flop [clock_port_flops $clock] {
      if {![string match scan_out_stage* [$flop getName]]} {
        lappend flops $flop
      }
    }
    scan_stitch_domain $flops $first $count $limit $in_port $out_port $handle
    utl::info FLW 5 "Stitched [llength $flops] $clock flops into chains $first to [expr {$first + $count - 1}]."
    incr first $count
    incr stitched [llength $flops]
  }
  close $handle

  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr total
    }
  }
  if {$stitched != $total} {
    error "scan: $stitched of $total scan flops lie on a clock from a port"
  }
}
