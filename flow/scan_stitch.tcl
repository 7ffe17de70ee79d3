set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set max_length 800
set band_height [expr {round(4.32 * $dbu)}]

# the stock step skips its placement when every pin is placed, so chains are ordered on a
# placement of their own
set cells 0
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr cells
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed * 2 < $cells} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ports
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set chain_count [expr {max($chain_count, $index + 1)}]
  }
}
if {$chain_count < 2} {
  utl::error FLW 730 "found $chain_count scan inputs, need at least 2"
}
set fabric_chain [expr {$chain_count - 1}]
set core_chains [expr {$chain_count - 1}]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 731 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# clock roots: a port, or the region's clock gate; other gates and buffers are passed through
set region_gate_name u_region_clock_gate.u_icg
proc clock_root {net region_gate_name} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[$inst getName] eq $region_gate_name} {
        return $region_gate_name
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# classes
set switched_group [$block findGroup VDD_SW]
if {$switched_group eq "NULL"} {
  utl::error FLW 746 "the floorplan has no VDD_SW group"
}
set flops [dict create always_on {} switched {} fabric {}]
set roots [dict create always_on clk switched $region_gate_name fabric hclk]
set held {}
set left_out {}
set by_base {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend left_out [list [$inst getName] "$master has no scan twin in the kit"]
    }
    continue
  }
  set name [$inst getName]
  set property [odb::dbStringProperty_find $inst scan_held]
  if {$property ne "NULL"} {
    lappend held [list $name [$property getValue]]
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet] $region_gate_name]
  set switched [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "VDD_SW"}]
  if {$root eq "clk" && !$switched} {
    set class always_on
  } elseif {$root eq $region_gate_name && $switched} {
    set class switched
  } elseif {$root eq "hclk" && !$switched} {
    set class fabric
  } else {
    utl::error FLW 732 "flop $name (clock root '$root', [expr {$switched ? "" : "not "}]in VDD_SW) fits no chain class"
  }
  dict lappend flops $class $inst
  dict set by_base [lindex [split $name \$] 0] [list $inst $class]
}

# synchronizers go in as one unit, first stage then second, so a first stage feeds only its own
# second stage and never ends a chain
set partner_of {}
set second_stages {}
dict for {base entry} $by_base {
  if {![regexp {^(.*)\.stage1(\\?\[\d+\\?\])?$} $base -> prefix bit]} continue
  set second_base $prefix.q$bit
  if {![dict exists $by_base $second_base]} {
    utl::error FLW 733 "synchronizer stage [lindex $entry 0] has no second stage $second_base on a chain"
  }
  lassign $entry first class
  lassign [dict get $by_base $second_base] second second_class
  if {$class ne $second_class} {
    utl::error FLW 734 "synchronizer $prefix has its stages in classes $class and $second_class"
  }
  dict set partner_of $first $second
  dict set second_stages $second 1
}

# chains a class, in proportion to its flops
set counts {}
foreach class {always_on switched fabric} {
  dict set counts $class [llength [dict get $flops $class]]
}
set core_total [expr {[dict get $counts always_on] + [dict get $counts switched]}]
if {$core_total == 0} {
  utl::error FLW 735 "no core flops to chain"
}
set chains_for {}
foreach class {always_on switched} {
  dict set chains_for $class [expr {int(ceil([dict get $counts $class] / double($max_length)))}]
}
if {[dict get $chains_for always_on] + [dict get $chains_for switched] > $core_chains} {
  utl::error FLW 736 "[dict get $counts always_on] always-on and [dict get $counts switched] switched flops need more than $core_chains chains of $max_length"
}
if {[dict get $counts fabric] > $max_length} {
  utl::error FLW 737 "[dict get $counts fabric] fabric flops exceed one chain of $max_length"
}
if {[dict get $counts switched] == 0} {
  set always_on_chains $core_chains
} elseif {[dict get $counts always_on] == 0} {
  set always_on_chains 0
} else {
  set always_on_chains [expr {round($core_chains * [dict get $counts always_on] / double($core_total))}]
  set always_on_chains [expr {max($always_on_chains, [dict get $chains_for always_on])}]
  set always_on_chains [expr {min($always_on_chains, $core_chains - [dict get $chains_for switched])}]
}
set first_chain [dict create always_on 0 switched $always_on_chains fabric $fabric_chain]
set chain_total [dict create always_on $always_on_chains switched [expr {$core_chains - $always_on_chains}] \
  fabric [expr {[dict get $counts fabric] > 0}]]

# clamp enable of the region's outputs, and the clamp columns beside the region
set clamp_enable {}
set columns {}
foreach group [$block getGroups] {
  if {![string match CLAMP_* [$group getName]]} continue
  lappend columns $group
  foreach inst [$group getInsts] {
    if {[[$inst getMaster] getName] eq "AND2x2_ASAP7_75t_L"} {
      lappend clamp_enable [[$inst findITerm B] getNet]
    }
  }
}
set clamp_enable [lsort -unique $clamp_enable]
# synthesis may drive the enable over more than one net, all copies of clamp_open; the switched
# chains take the first, and the clamp check traces each clamp's enable to the register
if {[dict get $counts switched] && [llength $clamp_enable] < 1} {
  utl::error FLW 738 "the region's clamps have no enable net"
}
if {[dict get $counts switched] && ![llength $columns]} {
  utl::error FLW 739 "no clamp column to place the switched chains' clamps in"
}

set core_box [$block getCoreArea]
set region_box [lindex [[$switched_group getRegion] getBoundaries] 0]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set clamp_master [$db findMaster AND2x2_ASAP7_75t_L]

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# the constant drivers that synthesis left on the scan outputs
set removed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    set tie "NULL"
    if {[regexp {^BUF} $master]} {
      set tie_net [[$driver findITerm A] getNet]
      set tie_driver [expr {$tie_net eq "NULL" ? "NULL" : [$tie_net getFirstOutput]}]
      if {$tie_driver eq "NULL" || ![regexp {^TIE(LO|HI)} [[[$tie_driver getInst] getMaster] getName]]} {
        utl::error FLW 740 "scan_out\[$chain\] is driven by [$driver getName], which buffers no constant"
      }
      set tie [$tie_driver getInst]
    } elseif {![regexp {^TIE(LO|HI)} $master]} {
      utl::error FLW 741 "scan_out\[$chain\] is driven by [$driver getName] ($master), not by a constant"
    }
    odb::dbInst_destroy $driver
    incr removed
    if {$tie ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}

# order and stitch each class
set chain_records {}
set stitched 0
foreach class {always_on switched fabric} {
  set members [dict get $flops $class]
  set total [llength $members]
  set chains [dict get $chain_total $class]
  if {$total == 0} continue

  # units in a serpentine walk, so that neighbours in a chain sit close: down the always-on strip
  # west of the region, across in bands from the top of the class's area, then up the strip east of it
  set units {}
  foreach inst $members {
    if {[dict exists $second_stages $inst]} continue
    set unit [list $inst]
    if {[dict exists $partner_of $inst]} {
      lappend unit [dict get $partner_of $inst]
    }
    lassign [$inst getLocation] x y
    if {$class ne "switched" && $y >= [$region_box yMin] && $x < [$region_box xMin]} {
      set area 0
      set band [expr {($x - [$core_box xMin]) / $band_height}]
      set key [expr {$band % 2 ? $y - [$core_box yMin] : [$core_box yMax] - $y}]
    } elseif {$class ne "switched" && $y >= [$region_box yMin] && $x >= [$region_box xMax]} {
      set area 2
      set band [expr {($x - [$region_box xMax]) / $band_height}]
      set key [expr {$band % 2 ? [$core_box yMax] - $y : $y - [$core_box yMin]}]
    } else {
      set area 1
      set top [expr {$class eq "switched" ? [$region_box yMax] : [$region_box yMin]}]
      set band [expr {($top - $y) / $band_height}]
      set key [expr {$band % 2 ? [$core_box xMax] - $x : $x - [$core_box xMin]}]
    }
    lappend units [list $area $band $key $unit]
  }
  set units [lsort -integer -index 2 $units]
  set units [lsort -integer -index 1 $units]
  set units [lsort -integer -index 0 $units]

  # consecutive stretches of the walk, equal in flops
  set pieces {}
  set before 0
  foreach unit $units {
    set size [llength [lindex $unit 3]]
    set piece [expr {min($chains - 1, int(($before + $size / 2.0) * $chains / $total))}]
    dict lappend pieces $piece [lindex $unit 3]
    incr before $size
  }

  for {set piece 0} {$piece < $chains} {incr piece} {
    set chain [expr {[dict get $first_chain $class] + $piece}]
    set piece_units [expr {[dict exists $pieces $piece] ? [dict get $pieces $piece] : {}}]
    set chain_flops [concat {*}$piece_units]
    if {![llength $chain_flops]} {
      utl::error FLW 742 "chain $chain of class $class would be empty"
    }
    if {[llength $chain_flops] > $max_length} {
      utl::error FLW 743 "chain $chain of class $class would hold [llength $chain_flops] flops"
    }

    # a switched chain ends at the side nearer a clamp column
    if {$class eq "switched"} {
      set column_x {}
      foreach column $columns {
        set box [lindex [[$column getRegion] getBoundaries] 0]
        lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      set first_x [lindex [[lindex $chain_flops 0] getLocation] 0]
      set last_x [lindex [[lindex $chain_flops end] getLocation] 0]
      set first_gap [tcl::mathfunc::min {*}[lmap x $column_x {expr {abs($x - $first_x)}}]]
      set last_gap [tcl::mathfunc::min {*}[lmap x $column_x {expr {abs($x - $last_x)}}]]
      if {$first_gap < $last_gap} {
        set chain_flops [concat {*}[lreverse $piece_units]]
      }
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $chain_flops {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set last [lindex $chain_flops end]
    lassign [$last getLocation] last_x last_y
    set output_net [port_net $block "scan_out\[$chain\]"]

    if {$class eq "switched"} {
      set column [lindex $columns 0]
      set best ""
      foreach candidate $columns {
        set box [lindex [[$candidate getRegion] getBoundaries] 0]
        set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $last_x)}]
        if {$best eq "" || $gap < $best} {
          set best $gap
          set column $candidate
        }
      }
      set box [lindex [[$column getRegion] getBoundaries] 0]
      set cell [odb::dbInst_create $block $clamp_master scan_out_clamp_$chain]
      $column addInst $cell
      [$cell findITerm A] connect $previous
      [$cell findITerm B] connect [lindex $clamp_enable 0]
      set y [expr {min(max($last_y, [$box yMin]), [$box yMax] - [$clamp_master getHeight])}]
      $cell setOrigin [$box xMin] $y
      $cell setPlacementStatus PLACED

      # the kept clamp drives only a buffer beside it, so that repair can buffer the long way to
      # the pin
      set clamped [odb::dbNet_create $block scan_out_clamped_$chain]
      [$cell findITerm Y] connect $clamped
      set driver [odb::dbInst_create $block $buffer_master scan_out_driver_$chain]
      [$driver findITerm A] connect $clamped
      [$driver findITerm Y] connect $output_net
      $driver setOrigin [$box xMin] $y
      $driver setPlacementStatus PLACED

      # kept like the RTL's clamps: repair would otherwise swap its pins or rebuild it as a new cell,
      # which the domain hook then puts behind its switched driver on VDD_SW. A kept cell refuses
      # new connections, so its supplies are joined first.
      foreach iterm [$cell getITerms] {
        switch [[$iterm getMTerm] getSigType] {
          POWER { $iterm connect [$block findNet VDD] }
          GROUND { $iterm connect [$block findNet VSS] }
        }
      }
      $cell setDoNotTouch 1
      set clamp_name [json_string scan_out_clamp_$chain]
    } else {
      set cell [odb::dbInst_create $block $buffer_master scan_out_driver_$chain]
      [$cell findITerm A] connect $previous
      [$cell findITerm Y] connect $output_net
      $cell setOrigin $last_x $last_y
      $cell setPlacementStatus PLACED
      set clamp_name null
    }

    set length [llength $chain_flops]
    set names [join [lmap flop $chain_flops {json_string [plain_name $flop]}] ",\n        "]
    lappend chain_records [format {    {
      "chain": %d,
      "class": "%s",
      "clock_root": "%s",
      "length": %d,
      "inverting": %s,
      "scan_in": "scan_in[%d]",
      "scan_out": "scan_out[%d]",
      "output_cell": %s,
      "clamp": %s,
      "flops": [
        %s
      ]
    }} $chain $class [dict get $roots $class] $length [expr {$length % 2 ? "true" : "false"}] \
      $chain $chain [json_string [$cell getName]] $clamp_name $names]
    incr stitched $length
    utl::info FLW 745 "scan chain $chain: $class, $length flops, from [dict get $roots $class]"
  }
}

if {[llength $chain_records] != $chain_count} {
  utl::error FLW 744 "stitched [llength $chain_records] chains for $chain_count scan ports"
}

# chain report
set held_records [lmap entry [lsort -index 0 $held] {
  format {    {"flop": %s, "reason": %s}} [json_string [string map {\\ ""} [lindex $entry 0]]] [json_string [lindex $entry 1]]
}]
set left_records [lmap entry [lsort -index 0 $left_out] {
  format {    {"flop": %s, "reason": %s}} [json_string [string map {\\ ""} [lindex $entry 0]]] [json_string [lindex $entry 1]]
}]
set report_path $::env(REPORTS_DIR)/scan_chains.json
set report [open $report_path w]
puts $report "{"
puts $report "  \"max_length\": $max_length,"
puts $report "  \"chains\": \[\n[join $chain_records ",\n"]\n  \],"
puts $report "  \"held\": \[\n[join $held_records ",\n"]\n  \],"
puts $report "  \"left_out\": \[\n[join $left_records ",\n"]\n  \]"
puts $report "}"
close $report

puts "scan stitch: $stitched flops on [llength $chain_records] chains ([dict get $counts always_on] always-on,\
  [dict get $counts switched] switched, [dict get $counts fabric] fabric), [llength $held] held, [llength $left_out] left out,\
  $removed constant drivers removed"
puts "scan stitch: report in $report_path"
