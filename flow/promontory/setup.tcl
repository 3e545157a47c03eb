# ===========================================================================
# setup.tcl : top-level settings by stage
# ===========================================================================
# Each ruled section is hashed with the stage of its name, so that a change
# restarts the build from that stage.

# ---------------------------------------------------------------------------
# Common
# ---------------------------------------------------------------------------
set design_top        promontory
set timing_corners    {ss SS ff FF}
set kit_vts           {R L SL}
set port_driver       BUFx2_ASAP7_75t_R
# Only the scan enable is left free in the flow's timing: test_mode would
# open the reset bypasses, whose paths exist only in shift mode.
set flow_free_inputs  {scan_en}

# Flops without a scan twin, and the kit's congestion and scan exclusions
set dont_use_cells {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
}

# Hard macros: the tile's abstract and timing views, and the kit's SRAM,
# which has one typical view for every corner under a doubled derate
set tile_master       correlator_tile
set sram_master       fakeram_256x128
set macro_lefs [list \
  build/correlator_tile/final/correlator_tile.lef \
  $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef]
set macro_liberty [dict create \
  ss [list build/correlator_tile/views/correlator_tile_ss.lib \
           $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib] \
  ff [list build/correlator_tile/views/correlator_tile_ff.lib \
           $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib]]

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
set synth_vt          R
# No module of the top is kept, so that ABC merges the inverter behind each
# scan flop's QN into the logic it drives. With every module kept, 9,255
# INVx1 stood on registered module outputs and the netlist had 63,884
# cells; flat, it had 53,745.
set synth_keep_cost   none
# The coarse pass stops short of the fine map, so the Kogge-Stone carry map
# is given to the fine pass here. Without it the statistics engines' 16-bit
# subtractions rippled through twelve MAJx2 at 45 ps each.
set synth_args [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
# The kit's full-adder map gives ripple chains of FAx1 that ran 1.4 ns on
# the chain units' 16-bit adds, so adders stay with the Kogge-Stone map.
set synth_adder_map   0
# The speed script gave ripple carries back for the Kogge-Stone adders
# (16 OA21/OA22 pairs on the accumulate, -487 ps placed); the classic
# delay map of the area script kept them, with fewer cells.
set synth_abc_script  area
set synth_abc_load    3.898
# The area script holds no {D}, so ABC takes no delay target from the
# flow and maps each kept module against its own longest path. In the flat
# top the reset's and enables' fanout sets that path (5.5 ns in ABC's gain
# model), so every adder there is mapped for area, the 19-bit accumulate
# adds as a ripple carry (930 ps placed). The adds, the statistics engines
# and their products and tap update are therefore kept modules of their own.
set synth_black_boxes {correlator_tile}
set synth_macro_liberty [list \
  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib]

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Outline from the south-west corner, in um: the scan port margin, each row
# of tiles with its corridor on its north side, then the SRAM strip
# The tiles set the outline, 339.3 by 380.4 um (P40) with the tile's
# 160.9 by 64.8 um abstract (T12)
set aspect_ratio      0.892
set utilization       0.53
set utilization_tolerance 0.02
# Utilization counts the tiles by the cells of their routed database and the
# SRAMs by their outline
set macro_databases {correlator_tile build/correlator_tile/final/correlator_tile.odb}
set macro_orientations {
  correlator_tile {R0}
  fakeram_256x128 {R0 MY}
}
set keepouts          {}

set south_margin      3.24
set column_inset      4.00
set column_channel    8.64
set row_channel       4.32
# The middle of the strip holds two chains' units and the shared engine,
# about three chains' area. With the SRAMs in back-to-back pairs, the
# statistics engines crowded into the middle at 51% to 59% of the free area
# while the pair channels held the rest (P38).
set strip_middle_columns 3
# A band of rows under the SRAMs across the whole strip. Without it the
# strip's logic filled 60% to 71% of the free area at its centre, where
# the detailed router left 14,191 of its 16,410 violations (P31). The band
# also brings the top's utilization from 55.13% to about 53%.
set strip_band        15.12
set macro_halo        {0.54 0.54}

# Pin regions facing the tiles, at the floorplan and at placement
source $::env(FLOW_DIR)/promontory/pins.tcl
set pin_layers        {horizontal M4 vertical M5}
set pin_edges {
  left   {sample_*}
  right  {corr_* result_*}
  top    {clk rst_n hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot*
          hmastlock hwdata* hready hrdata* hreadyout hresp}
  bottom {scan_* test_mode}
}
# The top's own chains follow the tiles' 72, twelve on clk and one on hclk
set scan_chains       13
set scan_chain_offset 72
set scan_chain_limit  1000
set scan_domains      {clk 12 hclk 1}

# Straps of one VDD and VSS pair: width, spacing, pitch and offset in um.
# M8 and M9 pairs stand close together, so that a bump of either rail has a
# strap of its own under it. The M7 pairs are close too, so that both rails
# have an M7 strap in the 4 um insets beside the tile columns and in the
# column channel. With 4.856 um between the rails, VSS in the west inset
# was fed along a single M5 strap at the die's edge, and a spread load read
# 2.37% of drop there on P31's layout.
# M8 pairs stand at half the M9 pitch, because M8 carries each bump's
# current sideways to the rail's columns that have no bump. At the M9 pitch
# the west inset took its VSS over 37 um of M8 from the first VSS bump
# column, 11 of the 16.5 mV (2.352%) that the own check read on P37. With
# the pitch halved, P37's layout read 1.636% on VSS and 1.203% on VDD.
set grid_straps {
  M5 {0.120 0.072  5.40 0.300}
  M6 {0.288 0.096  5.40 0.513}
  M7 {0.544 0.600 10.80 2.000}
  M8 {1.600 1.600 12.50 1.630}
  M9 {1.600 1.600 25.00 14.130}
}
set sram_straps {
  M5 {0.120 0.960  2.16 0.540}
}
set cut_pitch {
  M6-M7 0.078
  M8-M9 0.114
}

# Bumps of each rail every 50 um, fed to sign-off at points on the M9
# straps under each 16 um pad
set bump_layer        M9
set bump_pitch        50.0
set bump_pad          16.0
set bump_points       {-6.0 -2.0 2.0 6.0}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# The top's cells fill about 31% of the core outside the macros at
# placement and 34% once routed, and the placer packs them up to its target
# density where their nets pull. At 0.55 the strip's middle ran at 50% to
# 59% while its west end stayed nearly empty (P38). At 0.42 the strip's
# columns held 32% to 46% on P38's netlist, but on the 48-tap netlist the
# statistics engines of chains 1, 3 and 4 ran down the channels between
# the tiles, up to 200 um from their SRAMs, and setup fell to -182.1 ps
# (P39a). Regions that held each chain unit to its SRAM's column put the
# sorter 150 um from the engines at the strip's ends, and the placement
# began its repair at -557.3 ps (P39b). The timing-driven pass also
# inflates cells where the estimated routing demand is high.
set place_density     0.50
if {[llength [info commands ::global_placement]]
    && ![llength [info commands ::flow_global_placement]]} {
  rename ::global_placement ::flow_global_placement
  proc ::global_placement {args} {
    if {"-timing_driven" in $args} {
      lappend args -routability_driven
    }
    ::flow_global_placement {*}$args
  }
}
# Chains of the top's own flops by clock domain, in place of the flow's
source $::env(FLOW_DIR)/promontory/scan.tcl
set place_vts         {R}
set signal_layers     {M2 M7}
set clock_layers      {M4 M7}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
set cts_vts           {R L}
set setup_margin      0
set hold_margin       5

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set route_vts         {R L}
set route_repair       1
set route_setup_repair 1
set layer_adjustment  0.25
# The detailed router runs to its own end. Capped at its first iteration,
# it left 15,320 violations (P37) and 14,909 (P38) for sign-off to find.
set route_iterations  64
# Guard bands of the stage's repairs against the detailed route, which took
# P40's setup at the correlation outputs from -1.6 ps on the global routes'
# parasitics to -28.5 ps on the extracted wires, its hold at FF from +4.8
# to -8.9 ps at the sample corridors' registers, and 39 pins on readout
# words and scan inputs from under the 320 ps slew limit to up to 430.1 ps
# (runs/top_repair.rst). The stage times the correlation outputs 30 ps
# tighter than the constraints, repairs hold to 15 ps, and buffers each net
# to 30% under its slew limit; the route stage reads the constraints as
# written. The shift mode's hold, which the functional session does not
# time, is repaired with the same margin in a second session of the stage
# (flow/promontory/route_shift.tcl).
set route_hold_margin   15
set route_output_margin 30
set route_slew_margin   30
# Five rounds of overflow removal. Thirty left less overflow but pushed
# nets into detours round the tiles: setup on the global routes' parasitics
# read -947.2 ps after thirty rounds (P26) and -232.5 ps after five (P31).
set route_rounds      5
set upper_adjustment  {M5 0.10 M6 0.10 M7 0.10}
# The top routes nothing on M2 to M4 over a tile, whose own wires fill 96%,
# 82% and 69% of those layers; the gaps left between them drew 52,222
# guides on those layers over the tiles in P26. An obstruction over each
# tile, short of its edge by the inset in um, keeps its edge pins in reach.
set tile_blocked_layers {M2 M3 M4}
set tile_blocked_inset  0.6

# test_mode stays constant in the flow's timing, so that the reset bypasses
# it opens are not repaired for func, and the resizer then leaves its net
# alone: its port reached 1.1 ns of slew and the gates behind it 2 ns. The
# net is buffered with the port free before global routing, and the case is
# set again for the repairs that follow. With the port left free through
# hold repair, that repair began at 2,187 misses down to -107.0 ps and had
# not ended after 40 minutes (P18).
#
# The global router reads M5 to M7 derated by 0.10 in place of 0.25,
# since those layers carry little but the traffic over the tiles (P19,
# runs/top_route.rst). With overflow left the router drops one clock net's
# spacing rule at a time and starts its rounds again, so the tree's rules
# are dropped beforehand.
#
# The overflow that P19 to P38 ended with came from the router's reading
# of a block's obstructions, and the repairs on the global routes were left
# out while it stood, since each net a repair changed was rerouted through
# the overflow count of the whole grid (P21, P25). With the tile read as a
# standard cell the routes end without overflow, and the repairs run.
proc before_global_route {} {
  block_tile_layers
  dict for {layer adjustment} $::upper_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -placement
  repair_design
  detailed_placement
  set_case_analysis 0 [get_ports test_mode]

  # The stage's guard bands: the correlation outputs timed tighter, and
  # the repair of the global routes' slew with its margin
  set_output_delay {*}$::compute -max [expr {$::correlation_output_delay + $::route_output_margin}] $::correlation
  if {![llength [info commands ::flow_repair_design]]} {
    rename ::repair_design ::flow_repair_design
    proc ::repair_design {args} {
      ::flow_repair_design -slew_margin $::route_slew_margin {*}$args
    }
  }

  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  if {![llength [info commands ::flow_global_route]]} {
    rename ::global_route ::flow_global_route
    # The router reads the tile as a standard cell, so that each obstruction
    # of its abstract closes only its own layer. For a block it copies every
    # M6 obstruction onto M7, the top layer, and the overlaps of M4 and M6
    # onto M5, which closed both layers across each of the tile's M6 wires:
    # 1,843 of the 1,876 overflowing gcells of P38.
    proc ::global_route {args} {
      set master [[ord::get_db] findMaster $::tile_master]
      $master setType CORE
      set failed [catch {
        ::flow_global_route {*}$args -allow_congestion -congestion_iterations $::route_rounds
      } message options]
      $master setType BLOCK
      if {$failed} {
        return -options $options $message
      }
    }
  }
}

proc block_tile_layers {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set inset [ord::microns_to_dbu $::tile_blocked_inset]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::tile_master} {
      continue
    }
    set box [$inst getBBox]
    foreach name $::tile_blocked_layers {
      odb::dbObstruction_create $block [$tech findLayer $name] \
        [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
        [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
  }
}

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------
# Nothing is placed over the top, so its abstract may block each layer whole
set abstract_args     {-bloat_occupied_layers}
# The macros' views for the top's own views, one corner a session. The
# SRAM has one Liberty file, which serves every corner.
set view_macro_liberty [dict create \
  ss [list build/correlator_tile/views/correlator_tile_ss.lib \
           $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib] \
  tt [list build/correlator_tile/views/correlator_tile_tt.lib \
           $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib] \
  ff [list build/correlator_tile/views/correlator_tile_ff.lib \
           $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib]]
# Fill and decap of every Vt: the filler step needs fill for each implant
# that the repairs' LVT cells bring (DPL-0050 with RVT fill alone, P31)
set fill_cells        {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
set image_groups {
  {u_tile*}
  {g_chain*}
  {u_host_interface* u_engine_control*}
  {g_corridor*}
}

# ---------------------------------------------------------------------------
# Electrical ECO
# ---------------------------------------------------------------------------
# Flavours from the slowest to the fastest, which a driver of a pin over its
# slew or capacitance limit climbs one step at a time. On P43's one pin
# over the limit, an LVT driver left 323.4 ps of slew and an SLVT one
# cleared it (probe on the final database).
set eco_vts {R L SL}
# Setup below this at SS after the repair's route is mended by the same
# swaps along the worst paths. The sign-off command read P45's worst path
# 2.6 ps below the final stage's own timing, so the margin leaves 5 ps.
set eco_setup_margin 5
# Paths into the tiles' input pins keep 40 ps at SS in place of 5, since
# the tile's views carry none of the 5% derates on its own cells and
# wires: flat timing read u_tile0/rst_n 33.2 ps worse than the view, 26.0
# ps of it derate (P46; see the ECO). With 30 ps the pin stayed at 30 ps
# or more in the view and its register missed by 2.2 ps flat (P47).
set eco_view_master       $tile_master
set eco_view_setup_margin 40

# ---------------------------------------------------------------------------
# Leakage
# ---------------------------------------------------------------------------
# Flavours from the highest threshold down, with the margins of the repair
set leakage_vts          {R L SL}
set leakage_setup_margin 10
set leakage_hold_margin  $hold_margin
set leakage_batch        64
# Paths into the tiles' input pins keep the ECO's 40 ps at SS.
set leakage_view_master       $tile_master
set leakage_view_setup_margin 40

# The top ships with the tile's recovered views, so its recovery, finish
# and views read those in place of the closed tile's.
if {[info exists ::env(FLOW_LEAKAGE)]} {
  set macro_liberty      [string map {/correlator_tile/views/ /correlator_tile/leakage/views/} $macro_liberty]
  set view_macro_liberty [string map {/correlator_tile/views/ /correlator_tile/leakage/views/} $view_macro_liberty]
  set leakage_macro_lefs  [string map {/correlator_tile/final/ /correlator_tile/leakage/} $macro_lefs]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# With a setup margin of 10 ps the repair ended with the result stream's
# gate enable missing its clock-gating check by 25.4 ps (trial P41b).
# Without a margin it reached +0.8 ps by six Vt swaps (P41a).
set repair_setup_margin 0
set repair_hold_margin $hold_margin
set port_wire_length  80
set port_wire_buffer  BUFx4_ASAP7_75t_R
# The clock tree stage left each row of tiles on placement estimates
# within one delay buffer of the others (291.4 to 304.9 ps at the pins),
# and the routed wires put rows 1 and 2 (tiles 2 to 5) 20.3 to 43.7 ps
# ahead of the registers' mean at SS (P45, own clock check). The repair
# trims each corridor again on the extracted wires, in steps of the tree's
# delay buffer.
set trim_macro_master $tile_master
set trim_clock        clk
set trim_clock_pin    clk
set trim_delay_buffer BUFx2_ASAP7_75t_L
set trim_delay_step   19.5
# Scan inputs run from the south edge to the tiles' north pins, up to
# 216 um from their last repeater (P45); on the flat hierarchy the slow
# edge of such a wire missed setup by up to 54.4 ps at SS. BUFx4 repeaters
# took 74 to 92 ps a step and left 170 ps of slew at a pin (P46): BUFx12
# repeaters, the first beside the pin, and a BUFx12 beside each of the
# eight scan ports whose wire runs 85 to 137 um to its first load.
set macro_wire_length 100
set macro_wire_buffer BUFx12_ASAP7_75t_R
set input_wire_buffer BUFx12_ASAP7_75t_R
# P41 stopped twice on DRT-1231 in an incremental detailed route, at pins
# that no repair touched, and one incremental route of the top costs as
# much as a fresh one (P41a). The repair's route starts again from the
# guides for every signal net.
set repair_route_all 1

# The tile's views carry none of its 5% derates, so a hold check at a tile
# pin reads better than flat timing: u_tile4's sample_data[18] had +0.6 ps
# at FF in the view and -13.9 ps flat on P48's routed top, and the even
# chains' west ports run straight into the tiles. The repairs hold every
# tile input 20 ps clear of its view's check, by a hold uncertainty at the
# tiles' clock pins of the constraints' 8 ps plus that margin. The stages
# after the repair read the constraints as written.
set tile_hold_uncertainty 28

# The incremental global route of the repairs reads the layers as the
# global route stage did: the upper layers' adjustments, and the tile as a
# standard cell. The obstructions over the tiles are already in the
# database.
proc before_repair_route {} {
  dict for {layer adjustment} $::upper_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_clock_uncertainty -hold $::tile_hold_uncertainty \
    [get_pins -of_objects [get_cells -filter "ref_name == $::tile_master" *] -filter "name == clk"]
  if {![llength [info commands ::flow_global_route]]} {
    rename ::global_route ::flow_global_route
    proc ::global_route {args} {
      set master [[ord::get_db] findMaster $::tile_master]
      $master setType CORE
      set failed [catch {::flow_global_route {*}$args} message options]
      $master setType BLOCK
      if {$failed} {
        return -options $options $message
      }
    }
  }
}
