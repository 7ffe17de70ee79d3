set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set die [$block getDieArea]

set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# strips, the gap between the rails of the two domains and the clamp columns, in um
set west_strip 20.0
set east_strip 30.0
set domain_gap 0.54
set clamp_column 2.16
set short_row 14.0

proc snap {value step} {
  expr {int(floor(double($value) / $step)) * $step}
}

# mid-line on a row boundary whose row above is R0, so that the shared VSS rail lies on it
set mid_y [expr {$core_y0 + [snap [expr {($core_y1 - $core_y0) / 2}] [expr {2 * $row_height}]]}]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $mid_y && [$row getOrient] ne "R0"} {
    set mid_y [expr {$mid_y + $row_height}]
    break
  }
}

# the supply bumps (flow/pdn.tcl) stand in columns 50 um apart from the middle of the east strip;
# the west strip widens to hold the westernmost column's 16 um pads whole, so that the always-on
# cells above the mid-line have VDD bumps of their own
set region_x1 [expr {$core_x1 - [snap [expr {$east_strip * $dbu}] $site_width]}]
set bump_pitch 50.0
set pad_size 16.0
set widest_west_strip 45.0
set supply_x [expr {($core_x1 + $region_x1) / 2.0 / $dbu}]
set core_west [expr {$core_x0 / double($dbu)}]
set column_x [expr {$supply_x - $bump_pitch * floor(($supply_x - $core_west - $pad_size / 2) / $bump_pitch)}]
set needed [expr {$column_x + $pad_size / 2 + 1.0 - $core_west}]
if {$needed > $west_strip && $needed <= $widest_west_strip} {
  set west_strip $needed
}
set region_x0 [expr {$core_x0 + [snap [expr {$west_strip * $dbu}] $site_width]}]
if {$region_x0 < ($column_x + $pad_size / 2) * $dbu} {
  set region_x0 [expr {$region_x0 + $site_width}]
}
puts "floorplan: west strip [format %.2f [expr {($region_x0 - $core_x0) / double($dbu)}]] um, VDD bump column at [format %.2f $column_x] um"
set gap [snap [expr {$domain_gap * $dbu}] $site_width]

# netlist cells carry a mark, so that later steps can tell the cells that repair adds
foreach inst [$block getInsts] {
  $inst setUserFlag1
}

# lane macros by name
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_(ingress|desc|asm)_sram\.u_mem$} $name -> lane kind]} {
    utl::error FLW 700 "macro $name is not one of a lane's three SRAMs"
  }
  dict set macros $lane $kind $inst
}
set lanes [dict size $macros]
set tiles [expr {$lanes / 2}]
if {$lanes % 2 || $lanes < 4} {
  utl::error FLW 701 "found $lanes lanes of SRAMs, expected an even number of 4 or more"
}
puts "floorplan: $lanes lanes, [expr {3 * $lanes}] SRAMs, mid-line at [expr {$mid_y / double($dbu)}] um"

# tiles: descriptor SRAM at the west side with pins east, ingress and assembly stacked at the
# east side with pins west, so both face the channel between them
set tile_width [snap [expr {($region_x1 - $region_x0) / $tiles}] $site_width]
set region_x1 [expr {$region_x0 + $tiles * $tile_width}]

# macro pins sit on M4 tracks (48 nm pitch, 12 nm offset) when an upright macro's origin is on the
# 48 nm grid and a flipped one's 24 nm off it
set track_pitch [expr {round(0.048 * $dbu)}]
set lower_y [expr {$mid_y - $mid_y % $track_pitch}]
set upper_y [expr {$mid_y - $mid_y % $track_pitch + $track_pitch / 2}]
if {$upper_y < $mid_y} {
  incr upper_y $track_pitch
}

# macros stand ten M4 tracks apart, across the mid-line and within a stack, so that pins and
# obstructions on M4 keep their spacing
set macro_gap [expr {10 * $track_pitch}]

proc place_lane_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -exact \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -orientation $orient
  $inst setPlacementStatus LOCKED
}

for {set tile 0} {$tile < $tiles} {incr tile} {
  set tile_x [expr {$region_x0 + $tile * $tile_width}]
  foreach lane [list $tile [expr {$tile + $tiles}]] {
    set desc [dict get $macros $lane desc]
    set ingress [dict get $macros $lane ingress]
    set asm [dict get $macros $lane asm]
    set desc_height [[$desc getMaster] getHeight]
    set stack_width [[$ingress getMaster] getWidth]
    set stack_height [[$ingress getMaster] getHeight]
    set stack_x [expr {$tile_x + $tile_width - $stack_width}]

    # within a stack the gap shrinks to what the lower half leaves, but no less than three tracks
    set room [expr {($lower_y - 2 * $stack_height - $core_y0) / $track_pitch * $track_pitch}]
    set stack_gap [expr {min($macro_gap, $room, $core_y1 - $upper_y - $macro_gap - 2 * $stack_height)}]
    set stack_gap [expr {$stack_gap / $track_pitch * $track_pitch}]
    if {$stack_gap < 3 * $track_pitch} {
      utl::error FLW 705 "a lane's SRAM stack does not fit half the core with three tracks between its macros"
    }

    # lower lanes below the mid-line; upper lanes mirrored about it
    if {$lane < $tiles} {
      place_lane_macro $desc $tile_x [expr {$lower_y - $desc_height}] MY
      place_lane_macro $ingress $stack_x [expr {$lower_y - $stack_height}] R0
      place_lane_macro $asm $stack_x [expr {$lower_y - 2 * $stack_height - $stack_gap}] R0
    } else {
      place_lane_macro $desc $tile_x [expr {$upper_y + $macro_gap}] R180
      place_lane_macro $ingress $stack_x [expr {$upper_y + $macro_gap}] MX
      place_lane_macro $asm $stack_x [expr {$upper_y + $macro_gap + $stack_gap + $stack_height}] MX
    }
  }
}

# rows of the upper half stop short of the region's west and east edges, and the two rows on the
# mid-line leave the region's span, so that the VDD and VDD_SW rails never meet
set row_index 0
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y < $mid_y - $row_height} continue
  set row_site [$row getSite]
  set orient [$row getOrient]
  set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
  set pieces [list $row_x [expr {$region_x0 - $gap}]]
  if {$row_y > $mid_y} {
    lappend pieces $region_x0 $region_x1
  }
  lappend pieces [expr {$region_x1 + $gap}] $row_end
  odb::dbRow_destroy $row
  foreach {x0 x1} $pieces {
    set count [expr {($x1 - $x0) / $site_width}]
    if {$count <= 0} continue
    odb::dbRow_create $block "ROW_SPLIT_$row_index" $row_site $x0 $row_y $orient HORIZONTAL $count $site_width
    incr row_index
  }
}

# no row piece under 14 um beside a macro: block the short ones
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set short_pieces {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set row_top [expr {$row_y + $row_height}]
  set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
  set cuts {}
  foreach box $macro_boxes {
    if {[$box yMin] - $halo_y >= $row_top || [$box yMax] + $halo_y <= $row_y} continue
    lappend cuts [list [expr {[$box xMin] - $halo_x}] [expr {[$box xMax] + $halo_x}]]
  }
  if {![llength $cuts]} continue
  set free_x $row_x
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_x0 cut_x1
    if {$cut_x0 > $free_x && $cut_x0 - $free_x < $short_row * $dbu} {
      dict lappend short_pieces [list $free_x [expr {min($cut_x0, $row_end)}]] $row_y
    }
    set free_x [expr {max($free_x, $cut_x1)}]
  }
  if {$free_x < $row_end && $row_end - $free_x < $short_row * $dbu} {
    dict lappend short_pieces [list $free_x $row_end] $row_y
  }
}
dict for {span ys} $short_pieces {
  lassign $span x0 x1
  set ys [lsort -integer $ys]
  odb::dbBlockage_create $block $x0 [lindex $ys 0] $x1 [expr {[lindex $ys end] + $row_height}]
}
puts "floorplan: [dict size $short_pieces] short row pieces beside macros blocked"

# switched region over the upper half between the strips
set region [odb::dbRegion_create $block VDD_SW]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $region_x0 $mid_y $region_x1 $core_y1
set switched_group [odb::dbGroup_create $region VDD_SW]

# the upper lanes, their status stages and the upper half's bus, request and chain stages are
# switched; the clamps between them and the always-on logic are not
set upper_lanes [lmap lane [lsort -integer [dict keys $macros]] {expr {$lane >= $tiles ? $lane : [continue]}}]
set switched_pattern [format {^(g_lane\\?\[(%s)\\?\]|g_half\\?\[1\\?\])\.} [join $upper_lanes |]]
set clamp_west {}
set clamp_east {}
set switched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(^|\.)u_clamp_west} $name]} {
    lappend clamp_west $inst
  } elseif {[regexp {(^|\.)u_clamp_east} $name]} {
    lappend clamp_east $inst
  } elseif {[regexp $switched_pattern $name] && ![[$inst getMaster] isBlock]} {
    $switched_group addInst $inst
    incr switched
  }
}
puts "floorplan: $switched cells in VDD_SW, [llength $clamp_west] west and [llength $clamp_east] east clamps"

# clamp columns on the always-on side of the region's west and east edges, clear of the macros' halo
set column [snap [expr {$clamp_column * $dbu}] $site_width]
set column_gap [expr {max($gap, $halo_x)}]
foreach {side cells x0 x1} [list \
    west $clamp_west [expr {$region_x0 - $column_gap - $column}] [expr {$region_x0 - $column_gap}] \
    east $clamp_east [expr {$region_x1 + $column_gap}] [expr {$region_x1 + $column_gap + $column}]] {
  if {![llength $cells]} {
    utl::error FLW 702 "no $side clamps found"
  }
  set column_region [odb::dbRegion_create $block CLAMP_[string toupper $side]]
  $column_region setRegionType INCLUSIVE
  odb::dbBox_create $column_region $x0 $mid_y $x1 $core_y1
  set column_group [odb::dbGroup_create $column_region CLAMP_[string toupper $side]]
  foreach inst $cells {
    $column_group addInst $inst
    $inst setDoNotTouch 1
  }
}

# clock gates are instantiated cells that repair must leave alone
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# pins: ingress west, egress east near the middle, the rest south
suppress_message PPL 70
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set die_mid_y [expr {($die_y0 + $die_y1) / 2}]

proc port_order {names} {
  lsort -command {apply {{a b} {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $a -> base_a index_a
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $b -> base_b index_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}
  }}} $names
}

proc place_edge {names layer edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {double($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set at [expr {$position / $dbu}]
    switch $edge {
      west { set location [list [expr {[$die xMin] / double($dbu)}] $at] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $at] }
      south { set location [list $at [expr {[$die yMin] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set west_pins {}
set east_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match s_axis_* $name]} {
    lappend west_pins $name
  } elseif {[string match m_axis_* $name]} {
    lappend east_pins $name
  } elseif {[regexp {^(clk|rst_n|hclk|hresetn|h[a-z]+|pwr_sw_.*|scan_.*)(\[\d+\])?$} $name]} {
    lappend south_pins $name
  } else {
    utl::error FLW 703 "port $name has no edge"
  }
}

# ingress over the middle 200 um of the west edge, or all of it but 5 um at each end, and egress
# within 60 um of the east edge's middle
set west_span [expr {min(100 * $dbu, ($die_y1 - $die_y0) / 2 - 5 * $dbu)}]
place_edge [port_order $west_pins] M4 west [expr {$die_mid_y - $west_span}] [expr {$die_mid_y + $west_span}]
place_edge [port_order $east_pins] M4 east [expr {$die_mid_y - 55 * $dbu}] [expr {$die_mid_y + 55 * $dbu}]

# south: test pins at the ends, the control port between, the clocks in the middle
set south_order {}
foreach group {scan_in scan_en scan_mode hclk hresetn hsel haddr htrans hwrite hsize hburst hprot hready hwdata} {
  lappend south_order {*}[port_order [lsearch -all -inline -regexp $south_pins "^${group}(\\\[|\$)"]]
}
lappend south_order clk rst_n
foreach group {hreadyout hresp hrdata pwr_sw_req pwr_sw_good scan_out} {
  lappend south_order {*}[port_order [lsearch -all -inline -regexp $south_pins "^${group}(\\\[|\$)"]]
}
if {[llength $south_order] != [llength $south_pins]} {
  utl::error FLW 704 "south pins: [llength $south_pins] ports, [llength $south_order] ordered"
}
place_edge $south_order M5 south $region_x0 $region_x1
