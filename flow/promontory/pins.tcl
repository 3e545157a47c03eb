# ===========================================================================
# pins.tcl : top pin regions facing the tiles they serve
# ===========================================================================

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc edge_region {edge low high} {
  return [format "%s:%.3f-%.3f" $edge $low $high]
}

# Outlines in um of the placed instances of a master, by name
proc macro_boxes {master_name} {
  set units [[ord::get_db_block] getDefUnits]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list \
      [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
      [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
  }
  return $boxes
}

# Pin regions of every signal port, set at the floorplan and again at the
# placement stage, whose pin placement follows the cells; the flow calls
# this procedure in place of its edge constraints.
proc constrain_block_pins {} {
  global tile_master sram_master scan_chain_offset scan_chains
  set pin_units [[ord::get_db_block] getDefUnits]
  set pin_core  [[ord::get_db_block] getCoreArea]
  set pin_core_middle [expr {([$pin_core xMin] + [$pin_core xMax]) / 2.0 / $pin_units}]
  set pin_core_top    [expr {double([$pin_core yMax]) / $pin_units}]
  set tile_boxes [macro_boxes $tile_master]
  set strip_bottom $pin_core_top
  dict for {name box} [macro_boxes $sram_master] {
    set strip_bottom [expr {min($strip_bottom, [lindex $box 1])}]
  }

  # West and east edges, in each row's band from the bottom of its tiles to
  # the next row or the strip: the chain that goes straight into its tile
  # faces the lower three quarters of the tile, and the chain that takes the
  # row's corridor faces the rest of the band.
  for {set row 0} {$row < 4} {incr row} {
    set west [expr {2 * $row}]
    set east [expr {2 * $row + 1}]
    lassign [dict get $tile_boxes u_tile$west] left bottom right top
    set split [expr {$bottom + 0.75 * ($top - $bottom)}]
    if {$row < 3} {
      set band_top [lindex [dict get $tile_boxes u_tile[expr {$west + 2}]] 1]
    } else {
      set band_top $strip_bottom
    }

    set_io_pin_constraint -region [edge_region left $bottom $split] -pin_names [concat \
      [bus_bits sample_data [expr {64 * $west}] [expr {64 * $west + 63}]] \
      "sample_valid\[$west\]" "sample_first\[$west\]"]
    set_io_pin_constraint -region [edge_region left $split $band_top] -pin_names [concat \
      [bus_bits sample_data [expr {64 * $east}] [expr {64 * $east + 63}]] \
      "sample_valid\[$east\]" "sample_first\[$east\]"]

    set_io_pin_constraint -region [edge_region right $bottom $split] -pin_names [concat \
      [bus_bits corr_data [expr {80 * $east}] [expr {80 * $east + 79}]] "corr_valid\[$east\]"]
    set_io_pin_constraint -region [edge_region right $split $band_top] -pin_names [concat \
      [bus_bits corr_data [expr {80 * $west}] [expr {80 * $west + 79}]] "corr_valid\[$west\]"]
  }

  # East edge beside the strip: the result stream
  set_io_pin_constraint -region [edge_region right $strip_bottom $pin_core_top] \
    -pin_names [concat [bus_bits result_data 0 63] result_valid result_ready]

  # North edge: the clock at the middle, over the column channel that carries
  # its trunk, and the resets and the AHB-Lite bus around it
  set_io_pin_constraint -pin_names clk -region [edge_region top \
    [expr {$pin_core_middle - 0.5}] [expr {$pin_core_middle + 0.5}]]
  set_io_pin_constraint -region [edge_region top \
    [expr {$pin_core_middle - 30.0}] [expr {$pin_core_middle + 30.0}]] \
    -pin_names [concat rst_n hclk hresetn hsel [bus_bits haddr 0 31] [bus_bits htrans 0 1] \
      hwrite [bus_bits hsize 0 2] [bus_bits hburst 0 2] [bus_bits hprot 0 3] hmastlock \
      [bus_bits hwdata 0 31] hready [bus_bits hrdata 0 31] hreadyout hresp]

  # South edge: each tile's chains under its column, the top's own chains and
  # the test controls under the column channel. Tile c takes its chains'
  # bits from c times the tile's chain count.
  set tile_chains 0
  foreach mterm [[[ord::get_db] findMaster $tile_master] getMTerms] {
    if {[string match {scan_in\[*} [$mterm getName]]} {
      incr tile_chains
    }
  }
  foreach column {0 1} {
    set pins {}
    for {set chain $column} {$chain < 8} {incr chain 2} {
      set first [expr {$tile_chains * $chain}]
      set last  [expr {$first + $tile_chains - 1}]
      set pins [concat $pins [bus_bits scan_in $first $last] [bus_bits scan_out $first $last]]
    }
    lassign [dict get $tile_boxes u_tile$column] left bottom right top
    set_io_pin_constraint -pin_names $pins -region [edge_region bottom $left $right]
  }
  set last_chain [expr {$scan_chain_offset + $scan_chains - 1}]
  set_io_pin_constraint -region [edge_region bottom \
    [expr {$pin_core_middle - 15.0}] [expr {$pin_core_middle + 15.0}]] \
    -pin_names [concat scan_en test_mode [bus_bits scan_in $scan_chain_offset $last_chain] \
      [bus_bits scan_out $scan_chain_offset $last_chain]]
}
