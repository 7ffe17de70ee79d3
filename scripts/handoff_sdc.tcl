# the mode's constraints on the routed layout with both corners, as sign-off reads them
read_db $::env(OTX_DB)
define_corners slow fast
foreach lib $::env(OTX_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(OTX_LIBS_FAST) {
  read_liberty -corner fast $lib
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OTX_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(OTX_SDC)
write_sdc $::env(OTX_WRITTEN)

# the register that each port budget counts from, for a copy of the constraints without the helper
if {[info exists ::env(OTX_ARRIVALS)]} {
  set out [open $::env(OTX_ARRIVALS) w]
  puts $out "#clock\treference pin"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    puts $out "$name\t[expr {$at < 0 ? "" : [get_full_name [lindex $words $at+1]]}]"
  }
  close $out
}
