# ===========================================================================
# promontory.func.sdc : functional-mode constraints of the top level
# ===========================================================================
# Times in ps and capacitances in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk  -period 888  [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Test inputs
# Functional mode: chains do not shift and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric  [at_mean_arrival hclk]

# ---------------------------------------------------------------------------
# clk: west edge, sample streams
# ---------------------------------------------------------------------------
set samples [get_ports {sample_data[*] sample_valid[*] sample_first[*]}]
set_input_delay {*}$compute -max 355 $samples
set_input_delay {*}$compute -min 0   $samples

# ---------------------------------------------------------------------------
# clk: east edge, correlation streams
# ---------------------------------------------------------------------------
set correlation [get_ports {corr_data[*] corr_valid[*]}]
# The flow's global route stage reads this budget to time the outputs with
# its guard band.
set correlation_output_delay 400
set_output_delay {*}$compute -max $correlation_output_delay $correlation
set_output_delay {*}$compute -min 0   $correlation

# ---------------------------------------------------------------------------
# clk: east edge, result stream
# ---------------------------------------------------------------------------
set_input_delay  {*}$compute -max 445 [get_ports result_ready]
set_input_delay  {*}$compute -min 0   [get_ports result_ready]
set results [get_ports {result_data[*] result_valid}]
set_output_delay {*}$compute -max 445 $results
set_output_delay {*}$compute -min 0   $results

# ---------------------------------------------------------------------------
# clk: compute reset
# ---------------------------------------------------------------------------
# rst_n is asynchronous and reaches only its synchronizer in this mode.
# Bound the wire to it instead of timing it against clk, and drop the hold
# check, which has no meaning for an asynchronous edge.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------------------
# hclk: north edge, AHB-Lite
# ---------------------------------------------------------------------------
# hresetn is released synchronously to hclk and is timed like the bus.
set bus_inputs [get_ports {
  hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*]
  hmastlock hwdata[*] hready
}]
set_input_delay {*}$fabric -max 1250 $bus_inputs
set_input_delay {*}$fabric -min 0    $bus_inputs
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric -max 1250 $bus_outputs
set_output_delay {*}$fabric -min 0    $bus_outputs

# ---------------------------------------------------------------------------
# clk and hclk: south edge, scan
# ---------------------------------------------------------------------------
# Chains 0 to 83 shift on clk (tile c on 9c to 9c+8, then twelve of the top's
# own), chain 84 on hclk.
set compute_scan_in  {}
set compute_scan_out {}
for {set chain 0} {$chain < 84} {incr chain} {
  lappend compute_scan_in  "scan_in\[$chain\]"
  lappend compute_scan_out "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat scan_en test_mode $compute_scan_in]]
set_input_delay  {*}$compute -max 355.2 $test_inputs
set_input_delay  {*}$compute -min 0   $test_inputs
set_output_delay {*}$compute -max 355.2 [get_ports $compute_scan_out]
set_output_delay {*}$compute -min 0   [get_ports $compute_scan_out]
set_input_delay  {*}$fabric  -max 1000 [get_ports {scan_in[84]}]
set_input_delay  {*}$fabric  -min 0    [get_ports {scan_in[84]}]
set_output_delay {*}$fabric  -max 1000 [get_ports {scan_out[84]}]
set_output_delay {*}$fabric  -min 0    [get_ports {scan_out[84]}]

# ---------------------------------------------------------------------------
# Crossings between clk and hclk
# ---------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing is a toggle through a
# two-stage synchronizer, or a word held stable until that toggle is
# acknowledged, so one compute period bounds each path and its hold check
# is meaningless.
set_max_delay 888 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
