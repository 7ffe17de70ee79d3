# scan_en tree: scan_en reaches every scan flip-flop's SE pin and the power state machine's hold
# multiplexers, about 29,600 pins. The placement's repair, with no timing on the net, drove them
# from a string of buffers about 2 ns long at the slow corner; shift.sdc bounds scan_en to one core
# period from its pin. This replaces that network by a tree: leaves of at most OTX_SCAN_EN_LEAF
# pins, cut from the pins of one supply domain by location, and levels of at most
# OTX_SCAN_EN_FANOUT buffers above them, each buffer at the centre of what it drives. The leaves and
# their nets are kept from later repairs, which would string them again. The levels above them
# cross the die and stay open to the repairs, which time scan_en to its bound from the clock tree
# stage on: kept too, the port buffer's net reached two branch inputs at 0.5 ns at every corner,
# over the limit of 0.32, and repaired for slew alone, with scan_en untimed, the tree reached its
# last SE pin 67 ps after the bound.
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_size $::env(OTX_SCAN_EN_LEAF)
set fanout $::env(OTX_SCAN_EN_FANOUT)
set leaf_master [$db findMaster $::env(OTX_SCAN_EN_LEAF_CELL)]
set branch_master [$db findMaster $::env(OTX_SCAN_EN_BRANCH_CELL)]
set port_master [$db findMaster $::env(OTX_SCAN_EN_ROOT_CELL)]
foreach {name master} [list leaf $leaf_master branch $branch_master root $port_master] {
  if {$master eq "NULL"} {
    utl::error FLW 750 "scan_en tree: no $name cell"
  }
}

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 751 "scan_en tree: no scan_en port net"
}
set root_net [$port getNet]

# the present network: buffers and inverters from the port on, and the pins they reach; the
# repair may have put pairs of inverters in it, so each pin must see scan_en itself
set buffers {}
set sinks {}
set pending [list $root_net 0]
while {[llength $pending]} {
  lassign $pending net inverted
  set pending [lrange $pending 2 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      lappend buffers $inst
      set next [expr {[regexp {^(INV|CKINV)} $master_name] ? !$inverted : $inverted}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet] $next
        }
      }
    } elseif {$inverted} {
      utl::error FLW 752 "scan_en tree: [[$inst getMaster] getName] [$inst getName] sees scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
}
set port_buffers {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_buffers [$iterm getInst]
  }
}
if {[llength $port_buffers] != 1 || [lindex $port_buffers 0] ni $buffers
    || ![regexp {^(BUF|HB)} [[[lindex $port_buffers 0] getMaster] getName]]} {
  utl::error FLW 753 "scan_en tree: the port drives [llength $port_buffers] pins, not one buffer"
}
set top [lindex $port_buffers 0]
if {[llength $sinks] < $leaf_size} {
  utl::error FLW 754 "scan_en tree: only [llength $sinks] pins on scan_en"
}

# take the old network down, but for the port's own buffer, which becomes the root
set top_out [$top findITerm Y]
set top_net [$top_out getNet]
set removed 0
foreach inst $buffers {
  if {$inst eq $top} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  incr removed
}
foreach iterm [$top_net getITerms] {
  if {$iterm ne $top_out} {
    $iterm disconnect
  }
}
$top setDoNotTouch 0
$top swapMaster $port_master
set kept_cells {}
set kept_nets {}

proc is_switched {inst} {
  set group [$inst getGroup]
  expr {$group ne "NULL" && [$group getName] eq "VDD_SW"}
}

# k groups of about equal size, cut across the longer side each time
proc cut_groups {items k} {
  if {$k <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set first [expr {$k / 2}]
  set cut [expr {int(round([llength $items] * double($first) / $k))}]
  set cut [expr {max(1, min([llength $items] - 1, $cut))}]
  concat [cut_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [cut_groups [lrange $sorted $cut end] [expr {$k - $first}]]
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set made 0
# one buffer for each group, at the mean of its members, driving them on a net of another name (a
# netlist may not give a cell and a wire one name); returns {x y inputpin} items
proc drive_groups {groups master prefix keep_net} {
  upvar block block vdd vdd vss vss made made kept_cells kept_cells kept_nets kept_nets
  set dbu [$block getDbUnitsPerMicron]
  set drivers {}
  set index 0
  foreach group $groups {
    set name "${prefix}_$index"
    incr index
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$inst findITerm Y] connect $net
    set sx 0.0
    set sy 0.0
    foreach item $group {
      lassign $item x y iterm
      $iterm connect $net
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {$sx / [llength $group]}]
    set y [expr {$sy / [llength $group]}]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        $iterm connect $vdd
      } elseif {$type eq "GROUND"} {
        $iterm connect $vss
      }
    }
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    if {$keep_net} {
      lappend kept_cells $inst
      lappend kept_nets $net
    }
    incr made
    lappend drivers [list $x $y [$inst findITerm A]]
  }
  return $drivers
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# leaves: the pins of each supply domain apart, so that a leaf that drives switched registers
# alone goes with them into the switched region
set by_domain [dict create always {} switched {}]
foreach iterm $sinks {
  lassign [center $iterm] x y
  set domain [expr {[is_switched [$iterm getInst]] ? "switched" : "always"}]
  dict lappend by_domain $domain [list $x $y $iterm]
}
set level {}
foreach domain {always switched} {
  set items [dict get $by_domain $domain]
  if {![llength $items]} continue
  set k [expr {int(ceil([llength $items] / double($leaf_size)))}]
  set level [concat $level [drive_groups [cut_groups $items $k] $leaf_master "scan_en_leaf_$domain" 1]]
}
set leaves [llength $level]
set depth 1
while {[llength $level] > $fanout} {
  incr depth
  set k [expr {int(ceil([llength $level] / double($fanout)))}]
  set level [drive_groups [cut_groups $level $k] $branch_master "scan_en_branch_$depth" 0]
}
foreach item $level {
  [lindex $item 2] connect $top_net
}
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
puts "scan_en tree: [llength $sinks] pins, $removed buffers taken out, $made put in ($leaves leaves, [expr {$depth + 1}] levels with the port's buffer)"
