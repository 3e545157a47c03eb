# ===========================================================================
# view_pins.tcl : setup at the input pins of a partition's timing views
# ===========================================================================
# A partition's views carry none of the 5% derates that the constraints
# put on its own cells and wires, so a path into one of its input pins
# reads better there than in flat timing. The ECO and the leakage recovery
# hold such pins to a margin of their own.

# Signal input pins of the instances of one master
proc master_input_pins {master_name} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    error "no signal input pins on instances of $master_name"
  }
  return $pins
}

# Worst setup slack at a list of pins at one corner, in ps
proc pins_worst_slack {corner pins} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay max -corner $corner -to $pins \
                      -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}
