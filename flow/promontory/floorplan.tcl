# ===========================================================================
# floorplan.tcl : top outline, macros, pins, taps and power grid
# ===========================================================================

set block [ord::get_db_block]
set units [$block getDefUnits]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $kit_site]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]

# Macro origins sit where rows (0.27 um) meet M4 tracks (0.048 um), every
# 2.16 um in y, and where sites (0.054 um) meet M5 tracks (0.048 um), every
# 0.432 um in x, so that every macro pin lies on a track of the top.
set macro_step_x 0.432
set macro_step_y 2.16

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6) * $step * 1000.0) / 1000.0}]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "floorplan: no LEF for $master_name"
  }
  set units [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $units}] \
               [expr {double([$master getHeight]) / $units}]]
}

# Instances of a master anywhere in the hierarchy
proc macro_insts {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "floorplan: no instance of $master_name"
  }
  return $found
}

proc place_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 10 [format "%-40s %-3s %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# From the south edge up: the scan port margin, then each row of tiles with
# its corridor on its north side, then the strip, whose SRAMs stand on a
# band of logic along its south side. One row of margin keeps the outer
# rails inside the die.
lassign [macro_size $tile_master] tile_width tile_height
lassign [macro_size $sram_master] sram_width sram_height
set margin $row_height

set column_x [list [snap [expr {$margin + $column_inset}] $macro_step_x]]
lappend column_x [snap [expr {[lindex $column_x 0] + $tile_width + $column_channel}] $macro_step_x]
set core_right [snap [expr {[lindex $column_x 1] + $tile_width + $column_inset}] $site_width]

set row_y [list [snap [expr {$margin + $south_margin}] $macro_step_y]]
for {set row 1} {$row < 4} {incr row} {
  lappend row_y [snap [expr {[lindex $row_y end] + $tile_height + $row_channel}] $macro_step_y]
}
set strip_bottom [snap [expr {[lindex $row_y end] + $tile_height + $row_channel}] $macro_step_y]
set sram_bottom  [snap [expr {$strip_bottom + $strip_band}] $macro_step_y]
set core_top     [snap [expr {$sram_bottom + $sram_height}] $row_height]

proc tile_x {column} {
  return [lindex $::column_x $column]
}
proc tile_y {row} {
  return [lindex $::row_y $row]
}

# Channels between tiles must stay within the specification's 10 um
set channels [list [expr {[tile_x 1] - [tile_x 0] - $tile_width}]]
for {set row 1} {$row < 4} {incr row} {
  lappend channels [expr {[tile_y $row] - [tile_y [expr {$row - 1}]] - $tile_height}]
}
foreach width $channels {
  if {$width > 10.0} {
    error "floorplan: a channel between tiles is $width um wide"
  }
}
utl::info FLW 11 [format "Channels between tiles: column %.3f um, rows %.3f %.3f %.3f um" {*}$channels]

set core_middle [expr {($margin + $core_right) / 2.0}]
initialize_floorplan -site $kit_site \
  -die_area  [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $margin $margin $core_right $core_top]
source $kit_platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------
# Chain c sits in row c/2 from the south, west column for even c and east
# for odd c, all at R0 so that samples enter from the west and correlation
# leaves east.
foreach tile [macro_insts $tile_master] {
  if {![regexp {^u_tile([0-7])$} [$tile getName] -> chain]} {
    error "floorplan: unexpected tile [$tile getName]"
  }
  place_at $tile [tile_x [expr {$chain % 2}]] [tile_y [expr {$chain / 2}]] R0
}

# ---------------------------------------------------------------------------
# SRAM strip
# ---------------------------------------------------------------------------
# Every SRAM stands alone with its chain units in a column beside its pins:
# the west column's chains 0, 2, 4 and 6 from the west edge, mirrored so
# that their pins face east, and the east column's chains 1, 3, 5 and 7,
# whose pins face west, ending at the east edge. The two columns that face
# the middle of the strip meet there, with the shared engine between them,
# under the north pins. The logic columns share the strip's width left by
# the SRAMs, the middle taking the share of strip_middle_columns.
set logic_column [expr {([tile_x 1] + $tile_width - [tile_x 0] - 8 * $sram_width) \
  / (6 + $strip_middle_columns)}]
set strip_middle [expr {$strip_middle_columns * $logic_column}]
utl::info FLW 12 [format "Strip: SRAM columns of %.3f um, middle %.3f um" $logic_column $strip_middle]

foreach sram [macro_insts $sram_master] {
  if {![regexp {g_chain\\?\[([0-7])\\?\]} [$sram getName] -> chain]} {
    error "floorplan: SRAM [$sram getName] belongs to no chain"
  }
  set slot [expr {$chain / 2}]
  if {$chain % 2 == 0} {
    set x [expr {[tile_x 0] + $slot * ($sram_width + $logic_column)}]
    set orientation MY
  } else {
    set x [expr {[tile_x 1] + $tile_width - (4 - $slot) * $sram_width - (3 - $slot) * $logic_column}]
    set orientation R0
  }
  place_at $sram [snap $x $site_width] $sram_bottom $orientation
}

# Rows stop short of every macro, and each row gets its taps
lassign $macro_halo halo_x halo_y
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$synth_vt \
  -endcap_master  TAPCELL_ASAP7_75t_$synth_vt \
  -halo_width_x $halo_x -halo_width_y $halo_y

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# The database keeps the regions only until they are cleared, and the
# placement stage sets them again before it places the pins anew.
constrain_block_pins
place_pins -hor_layers [dict get $pin_layers horizontal] \
  -ver_layers [dict get $pin_layers vertical]
clear_io_pin_constraints

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# M1 and M2 rails, M5 and M6 straps where the top has rows, and M7 straps
# over everything, which drop onto the tiles' M6 straps and, through M5,
# onto the SRAMs' M4 rails. M8 and M9 form the mesh under the bumps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid straps} {
  dict for {layer strap} $straps {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
      -pitch $pitch -offset $offset
  }
}

# Via arrays at the deck's cut spacing where the default arrays break it
proc connect_layers {grid lower upper} {
  set pair $lower-$upper
  if {[dict exists $::cut_pitch $pair]} {
    add_pdn_connect -grid $grid -layers [list $lower $upper] \
      -cut_pitch [dict get $::cut_pitch $pair]
  } else {
    add_pdn_connect -grid $grid -layers [list $lower $upper]
  }
}

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_straps core $grid_straps
connect_layers core M1 M2
connect_layers core M2 M5
connect_layers core M5 M6
connect_layers core M6 M7
connect_layers core M7 M8
connect_layers core M8 M9

# The core straps run up to every macro's edge, so that the rails of the
# first row beside it keep their vias.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
connect_layers tiles M6 M7

define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE
add_straps srams $sram_straps
connect_layers srams M4 M5
connect_layers srams M5 M6

# The tile owns M1 to M6 under its outline. Without these obstructions the
# core grid's M5 and M6 straps ran over the tiles wherever the tile's own
# shapes left a gap: 749 of them in P34's floorplan, some of full tile
# width, beside the tile's straps of the other rail.
set tile_grid_blocks {}
foreach tile [macro_insts $tile_master] {
  set box [$tile getBBox]
  foreach layer {M5 M6} {
    lappend tile_grid_blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
pdngen
foreach obstruction $tile_grid_blocks {
  odb::dbObstruction_destroy $obstruction
}

