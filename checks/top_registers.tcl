# ===========================================================================
# top_registers.tcl : clock arrival means over the top's own registers
# ===========================================================================
# Sourced by the flat check's copy of a mode's constraints right after the
# sign-off helper that defines at_mean_arrival. In the flattened hierarchy
# read without a database, the helper would count the tiles' flops and the
# SRAMs' clock pins too, while the port budgets count from the mean arrival
# at the top's own registers (Promontory-CE integration notes, section 6.1),
# as sign-off reads them on the layout, where both are macros.

if {![info exists ::flat_tile_names] || ![llength $::flat_tile_names]} {
  error "top_registers: no tile instances named"
}
if {![info exists ::flat_macro_masters] || ![llength $::flat_macro_masters]} {
  error "top_registers: no macro masters named"
}
if {[info commands ::clock_arrival::every_latency] eq ""} {
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
}

proc ::clock_arrival::latencies {{skip {}}} {
  set found {}
  dict for {clock pins} [::clock_arrival::every_latency $skip] {
    dict for {pin corners} $pins {
      set owner [lindex [split [sta::get_full_name $pin] /] 0]
      set master [[[$pin instance] cell] name]
      if {$owner ni $::flat_tile_names && $master ni $::flat_macro_masters} {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}
