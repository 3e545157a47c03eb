# ===========================================================================
# top_registers.tcl : clock arrival means over the top's own registers
# ===========================================================================
# Sourced by the flat check's copy of a mode's constraints right after the
# sign-off helper that defines at_mean_arrival. In the flattened hierarchy
# the helper would count the tiles' flops too, while the port budgets count
# from the mean arrival at the top's own registers (Promontory-CE
# integration notes, section 6.1).

if {![info exists ::flat_tile_names] || ![llength $::flat_tile_names]} {
  error "top_registers: no tile instances named"
}
if {[info commands ::clock_arrival::every_latency] eq ""} {
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
}

proc ::clock_arrival::latencies {{skip {}}} {
  set found {}
  dict for {clock pins} [::clock_arrival::every_latency $skip] {
    dict for {pin corners} $pins {
      set owner [lindex [split [sta::get_full_name $pin] /] 0]
      if {$owner ni $::flat_tile_names} {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}
