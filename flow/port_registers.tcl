# A register that captures an input port has only the port's budget for its input path (about 80 ps
# at the slow corner), its outputs a whole period. Global placement follows the outputs where they
# are many: on the repaired merge it put u_merge.u_egress.upper_taken 264 um from m_axis_tready, and
# the routed path missed setup by 31.7 ps. Such a register goes beside the port's first cell, with
# the gate between, before repair buffers the wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int($::env(OTX_PORT_REGISTER_REACH) * $dbu)}]

proc passes {master} {
  regexp {^(BUF|HB|INV|CKINV)} $master
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# registers reached from a port through buffers and at most one gate
proc port_registers {net} {
  set found {}
  set pending [list [list $net {}]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] current gates
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found [list $inst $gates]
        }
        continue
      }
      set next [output_net $inst]
      if {$next eq "NULL"} continue
      if {[passes [$master getName]]} {
        lappend pending [list $next $gates]
      } elseif {[llength $gates] == 0} {
        lappend pending [list $next [list $inst]]
      }
    }
  }
  return $found
}

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set port [$bterm getName]
  if {[regexp {^(clk|hclk|rst_n|hresetn|scan_|pwr_)} $port]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set anchor [list [$pin xCenter] [$pin yCenter]]
  set first [lindex [$net getITerms] 0]
  if {[llength [$net getITerms]] == 1 && [passes [[[$first getInst] getMaster] getName]]} {
    set box [[$first getInst] getBBox]
    set anchor [list [$box xMin] [$box yMin]]
  }
  set core [$block getCoreArea]
  set anchor [list [expr {min(max([lindex $anchor 0], [$core xMin]), [$core xMax] - 2 * $dbu)}] \
    [expr {min(max([lindex $anchor 1], [$core yMin]), [$core yMax] - 2 * $dbu)}]]
  foreach entry [port_registers $net] {
    lassign $entry register gates
    if {[$register getGroup] ne "NULL"} continue
    set box [$register getBBox]
    set distance [expr {abs([$box xMin] - [lindex $anchor 0]) + abs([$box yMin] - [lindex $anchor 1])}]
    if {$distance <= $reach} continue
    puts [format "port registers: %s, %.1f um from %s, placed beside it%s" [$register getName] \
      [expr {$distance / double($dbu)}] $port [expr {[llength $gates] ? " with [[lindex $gates 0] getName]" : ""}]]
    foreach inst [concat $gates [list $register]] {
      $inst setLocation {*}$anchor
      $inst setPlacementStatus PLACED
    }
    incr moved
  }
}
puts "port registers: $moved moved"
