set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [$block findRegion VDD_SW]
if {$region eq "NULL"} {
  utl::error FLW 720 "the floorplan has no VDD_SW region"
}
set region_box [lindex [$region getBoundaries] 0]
set core [$block getCoreArea]

# supplies
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

# kept cells (clock gates, clamps) refuse new connections until their flag is lifted
set kept_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_cells $inst
    $inst setDoNotTouch 0
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# the region's cells, taps and macros go on VDD_SW; a global connection rule by region is not
# used because it leaves them on the first rule's supply
set switched_net [$block findNet VDD_SW]
set switched 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] &&
                    [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]}]
  set member [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "VDD_SW"}]
  if {!$member && !($inside && [$inst isPlaced])} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm connect $switched_net
    }
  }
  incr switched
}
puts "pdn: $switched instances on VDD_SW"
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SWITCHED -region VDD_SW -power VDD_SW -ground VSS

# bumps on a 50 um pitch: supply columns from the middle of the east strip westwards, supply rows
# 25 um off the mid-line, VSS 25 um off both
set bump_pitch 50.0
set pad_size 16.0
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set mid_y [expr {[$region_box yMin] / double($dbu)}]
set supply_x [expr {($core_x1 + [$region_box xMax] / double($dbu)) / 2}]
set supply_y [expr {$mid_y + $bump_pitch / 2}]

# straps of M9: five of a net under each 16 um pad, so that the whole pad feeds the grid
set top_width 2.0
set pad_straps 5
set m9_pitch 4.0
set m8_width 2.0

proc phase {position origin pitch} {
  set value [expr {fmod($position - $origin, $pitch)}]
  expr {$value < 0 ? $value + $pitch : $value}
}

proc add_grid {grid power origin_x origin_y grid_width} {
  upvar supply_x supply_x supply_y supply_y bump_pitch bump_pitch top_width top_width pad_straps pad_straps \
    m8_width m8_width m9_pitch m9_pitch

  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 5.856 -pitch 12.8 -offset 1.0

  # M8 carries no signals, so its straps are wide and even, a pair every eighth of the bump pitch;
  # M9 straps sit under the pads alone
  add_pdn_stripe -grid $grid -layer M8 -width $m8_width -spacing [expr {$bump_pitch / 16 - $m8_width}] \
    -pitch [expr {$bump_pitch / 8}] -offset [phase $supply_y $origin_y [expr {$bump_pitch / 8}]] -starts_with POWER
  # M9 straps in groups under each pad column, one group a call, since straps of later calls that
  # come within a few microns of earlier ones are dropped
  set group_span [expr {($pad_straps - 1) * $m9_pitch}]
  for {set column -10} {$column <= 10} {incr column} {
    foreach {net shift} [list $power 0.0 VSS 0.5] {
      set start [expr {$supply_x + ($column + $shift) * $bump_pitch - $group_span / 2 - $origin_x}]
      if {$start < $top_width / 2 || $start + $group_span + $top_width / 2 > $grid_width} continue
      add_pdn_stripe -grid $grid -layer M9 -width $top_width -spacing [expr {$m9_pitch - $top_width}] \
        -pitch $m9_pitch -offset $start -number_of_straps $pad_straps -nets $net
    }
  }

  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}

  # cut pitches that the kit's via spacing rules need above M6
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# always-on grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_grid core_grid VDD $core_x0 $core_y0 [expr {$core_x1 - $core_x0}]

# the bump columns leave the west strip without VDD on M9 and the east strip without VSS, so their
# upper halves hung on the rails (97% drop); extra M9 straps run down both strips
foreach {net center} [list VDD [expr {$core_x0 + 5.0}] VSS [expr {$core_x0 + 9.5}] VSS [expr {$core_x1 - 3.0}]] {
  add_pdn_stripe -grid core_grid -layer M9 -width $top_width -pitch $bump_pitch -offset [expr {$center - $core_x0}] \
    -number_of_straps 1 -nets $net
}

# switched grid over the region
define_pdn_grid -name switched_grid -voltage_domains SWITCHED -pins M9
add_grid switched_grid VDD_SW [expr {[$region_box xMin] / double($dbu)}] $mid_y \
  [expr {([$region_box xMax] - [$region_box xMin]) / double($dbu)}]

# macros: M5 straps reach their M4 supply pins; the upper half's macros are the mirrored ones
define_pdn_grid -name core_macros -voltage_domains CORE -macro -cells {fakeram.*} -orient {R0 MY} -halo 2.0
add_pdn_connect -grid core_macros -layers {M4 M5}
define_pdn_grid -name switched_macros -voltage_domains SWITCHED -macro -cells {fakeram.*} -orient {MX R180} -halo 2.0
add_pdn_connect -grid switched_macros -layers {M4 M5}
