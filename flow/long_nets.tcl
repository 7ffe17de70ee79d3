# Repair leaves a net with many loads across the die on one driver when it reads the slew within
# the limit: on run 023 a net of the scan_mode network reached 63 pins over 647 um of wire, which
# the flow read at 312 ps and sign-off at 364 ps at its far end (limit 320). Such a net is cut in
# two along the longer side of its pins' box, and each half that lies away from the driver gets a
# buffer of its own at its centre; the halves are cut again while they are still too wide.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {$::env(OTX_LONG_NET_SPAN) * $dbu}]
set load_limit $::env(OTX_LONG_NET_LOADS)
set buffer_master [[ord::get_db] findMaster $::env(OTX_LONG_NET_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 780 "long nets: no cell $::env(OTX_LONG_NET_BUFFER)"
}

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [$box xCenter] [$box yCenter]
}

proc net_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc wide {net} {
  upvar span_limit span_limit load_limit load_limit
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    return 0
  }
  if {[llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} {
    return 0
  }
  set loads [net_loads $net]
  if {[llength $loads] <= $load_limit} {
    return 0
  }
  set xs [lmap iterm $loads { lindex [pin_place $iterm] 0 }]
  set ys [lmap iterm $loads { lindex [pin_place $iterm] 1 }]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {$span > $span_limit}
}

set pending [lmap net [$block getNets] { if {[wide $net]} { set net } else continue }]
set made 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads [net_loads $net]
  set driver [pin_place [$net getFirstOutput]]

  # halves by the median on the longer side of the box
  set xs [lmap iterm $loads { lindex [pin_place $iterm] 0 }]
  set ys [lmap iterm $loads { lindex [pin_place $iterm] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [pin_place $a] $axis] - [lindex [pin_place $b] $axis]}
  }} $axis] $loads]
  set middle [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]

  set split 0
  foreach half $halves {
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap iterm $half { lindex [pin_place $iterm] 0 }]]] / [llength $half])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap iterm $half { lindex [pin_place $iterm] 1 }]]] / [llength $half])}]
    if {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]) < $span_limit / 4} continue
    set name "long_net_[$net getId]_$made"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set out [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    # clock gates are kept from repairs, but their enables may move to another net
    foreach iterm $half {
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $out
      $inst setDoNotTouch $kept
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr made
    incr split
    if {[wide $out]} {
      lappend pending $out
    }
  }
  if {$split && [wide $net]} {
    lappend pending $net
  }
}
puts "long nets: $made buffers put in"
