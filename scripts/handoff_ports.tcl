# the layout flat, or the block's LEF and Liberty model in a wrapper of plain ports
if {[info exists ::env(OTX_DB)]} {
  read_db $::env(OTX_DB)
  foreach lib $::env(OTX_LIBS) {
    read_liberty $lib
  }
  read_spef $::env(OTX_SPEF)
} else {
  foreach lef $::env(OTX_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(OTX_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(OTX_WRAPPER)
  link_design $::env(OTX_WRAPPER_TOP)

  # the block fills the wrapper's die at the origin, and each wrapper port stands where the
  # routed DEF has the block's pin, so a pin that the LEF moves gets a wire
  set block [ord::get_db_block]
  set inst [$block findInst $::env(OTX_INSTANCE)]
  set master [$inst getMaster]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $::env(OTX_SITE)
  source $::env(OTX_TRACKS)
  $inst setOrigin 0 0
  $inst setPlacementStatus FIRM

  set pins [open $::env(OTX_PINS)]
  while {[gets $pins line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line "\t"] name edge layer x y pin_width pin_height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height]
  }
  close $pins
  source $::env(OTX_RC)
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(OTX_SDC)
set_propagated_clock [all_clocks]

# worst setup and hold slack of the paths through each signal port, in ps
set out [open $::env(OTX_PORTS_OUT) w]
puts $out "#port\tdirection\tsetup\thold"
foreach port [lsort [get_ports *]] {
  set name [get_full_name $port]
  if {$name in {VDD VDD_SW VSS}} continue
  set direction [get_property $port direction]
  set slacks {}
  foreach side {slack_max slack_min} {
    set slack [get_property $port $side]
    lappend slacks [expr {$slack eq "INF" || abs($slack) > 1e20 ? "-" : [format %.2f $slack]}]
  }
  puts $out [join [list $name $direction {*}$slacks] "\t"]
}
close $out
puts "ports: [llength [get_ports *]] ports written to $::env(OTX_PORTS_OUT)"
