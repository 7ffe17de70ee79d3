set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set region_box [lindex [[$block findRegion VDD_SW] getBoundaries] 0]
set pitch $::bump_pitch
set half [expr {$::pad_size / 2}]

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
lassign [box_um $region_box] region_x0 region_y0 region_x1 region_y1

# M9 straps of each supply
set straps {}
foreach name {VDD VDD_SW VSS} {
  dict set straps $name {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [box_um $wire]
    }
  }
}

# VSS is one net: the domain grids stop short of each other, so bridge the region's M9 VSS straps
# to the ones below the mid-line and its M8 VSS straps to the ones in the strips
set ground [$block findNet VSS]
set bridge [odb::dbSWire_create $ground ROUTED]
set bridges 0
set ground_wires {}
foreach swire [$ground getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9}} {
      lappend ground_wires $wire
    }
  }
}
foreach inner $ground_wires {
  set layer [$inner getTechLayer]
  foreach outer $ground_wires {
    if {[$outer getTechLayer] ne $layer} continue
    if {[$layer getName] eq "M9"} {
      if {[$inner xMin] != [$outer xMin] || [$inner xMax] != [$outer xMax]} continue
      if {[$inner yMin] != [$region_box yMin] || [$outer yMax] >= [$inner yMin]} continue
      odb::dbSBox_create $bridge $layer [$inner xMin] [$outer yMax] [$inner xMax] [$inner yMin] STRIPE
    } else {
      if {[$inner yMin] != [$outer yMin] || [$inner yMax] != [$outer yMax]} continue
      if {[$inner yMin] < [$region_box yMin] || [$inner xMin] < [$region_box xMin] || [$inner xMax] > [$region_box xMax]} continue
      if {[$outer xMax] < [$inner xMin] && [$outer xMax] > [$region_box xMin] - 10 * $dbu} {
        odb::dbSBox_create $bridge $layer [$outer xMax] [$inner yMin] [$inner xMin] [$inner yMax] STRIPE
      } elseif {[$outer xMin] > [$inner xMax] && [$outer xMin] < [$region_box xMax] + 10 * $dbu} {
        odb::dbSBox_create $bridge $layer [$inner xMax] [$inner yMin] [$outer xMin] [$inner yMax] STRIPE
      } else {
        continue
      }
    }
    incr bridges
  }
}
puts "supplies: $bridges VSS bridges between the domain grids"

# pads: a supply pad wholly inside the region is VDD_SW, one wholly outside it VDD; VSS is everywhere
set pads {}
for {set column -10} {$column <= 10} {incr column} {
  for {set row -10} {$row <= 10} {incr row} {
    foreach {kind shift} {supply 0.0 VSS 0.5} {
      set x [expr {$::supply_x + ($column + $shift) * $pitch}]
      set y [expr {$::supply_y + ($row + $shift) * $pitch}]
      if {$x - $half < $core_x0 || $x + $half > $core_x1 || $y - $half < $core_y0 || $y + $half > $core_y1} continue
      if {$kind eq "VSS"} {
        set net VSS
      } elseif {$x - $half >= $region_x0 && $x + $half <= $region_x1 && $y - $half >= $region_y0} {
        set net VDD_SW
      } elseif {$x + $half <= $region_x0 || $x - $half >= $region_x1 || $y + $half <= $region_y0} {
        set net VDD
      } else {
        continue
      }
      lappend pads [list $net $x $y]
    }
  }
}

# feed points: the M9 straps of the pad's net under each 16 um pad
set feed_file [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $feed_file "\[power.sources\]"
foreach name {VDD VDD_SW VSS} {
  set points {}
  foreach pad $pads {
    lassign $pad net x y
    if {$net ne $name} continue
    foreach strap [dict get $straps $name] {
      lassign $strap x0 y0 x1 y1
      if {$x1 <= $x - $half || $x0 >= $x + $half || $y0 > $y || $y1 < $y} continue
      lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] $y]
    }
  }
  if {![llength $points]} {
    utl::error FLW 730 "no feed point on $name"
  }
  puts $feed_file "$name = \[[join $points {, }]\]"
  puts "supplies: $name [llength $points] feed points"
}
close $feed_file

foreach name {VDD VDD_SW VSS} {
  check_power_grid -net $name
}
