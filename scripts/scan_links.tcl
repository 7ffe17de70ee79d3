# the link from each scan input to the first flop of its chain: the cells on it (buffers, inverters and delay
# cells of hold repair), and the distance from the pin to the flop; writes OTX_OUT as tab-separated
# rows: port, cells, delay cells, first flop, distance in um
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OTX_OUT) w]
puts $out "port\tcells\tdelay_cells\tfirst_flop\tdistance_um"
set ports 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  incr ports
  set net [$bterm getNet]
  set cells {}
  set flop ""
  while {$net ne "NULL" && $flop eq ""} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} {
      error "scan_links: [$net getName] on the link from [$bterm getName] has [llength $loads] loads"
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set flop $inst
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      lappend cells "[$inst getName]:$master"
      set net [[$inst findITerm Y] getNet]
    } else {
      error "scan_links: [$inst getName] ($master) on the link from [$bterm getName] is no buffer or inverter"
    }
  }
  set delay_cells [llength [lsearch -all -regexp $cells {:HB|^hold}]]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set box [$flop getBBox]
  set distance [expr {(abs([$pin xCenter] - [$box xCenter]) + abs([$pin yCenter] - [$box yCenter])) / double($dbu)}]
  puts $out [format "%s\t%s\t%d\t%s\t%.1f" [$bterm getName] [join $cells " "] $delay_cells [$flop getName] $distance]
}
close $out
if {!$ports} {
  error "scan_links: no scan input"
}
puts "scan links: $ports written to $::env(OTX_OUT)"
