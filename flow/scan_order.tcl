set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_length 800

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc location {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# loads of a net, passed through the buffers and inverter pairs that placement repair may have put
# on a scan link: scan inputs, a switched chain's output clamp, or a scan output port
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match scan_out_clamp_* [$inst getName]] && $pin eq "A"} {
        lappend loads [list clamp $iterm]
      } elseif {[string match SDF* $master] && $pin eq "SI"} {
        lappend loads [list flop $iterm]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $loads
}

# chains as stitched at placement, traced from their input ports
set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if {[llength $loads] != 1 || [lindex $loads 0 0] ne "flop"} {
    utl::error FLW 760 "scan_in\[$chain\] reaches [llength $loads] scan inputs"
  }
  set head [[lindex $loads 0 1] getNet]
  set flops {}
  while {[lindex $loads 0 0] eq "flop"} {
    set inst [[lindex $loads 0 1] getInst]
    lappend flops $inst
    if {[llength $flops] > $max_length} {
      utl::error FLW 761 "chain $chain runs past $max_length flops"
    }
    set loads [scan_loads [[$inst findITerm QN] getNet]]
    if {[llength $loads] != 1} {
      utl::error FLW 762 "[$inst getName] on chain $chain reaches [llength $loads] scan inputs or outputs"
    }
  }
  lassign [lindex $loads 0] kind tail
  if {$kind eq "port" && [$tail getName] ne "scan_out\[$chain\]"} {
    utl::error FLW 769 "chain $chain ends at [$tail getName]"
  }
  set class [expr {$kind eq "clamp" ? "switched" : "plain"}]
  dict set chains $chain [dict create head $head flops $flops tail $tail class $class]
}
set chain_count [dict size $chains]
if {$chain_count < 2} {
  utl::error FLW 763 "found $chain_count scan chains"
}

# clock leaves in the tree's own order, so that neighbouring leaves share most of their branch
proc clock_leaves {net cursor} {
  upvar leaf_order leaf_order
  upvar seen seen
  if {[dict exists $seen [$net getName]]} {
    return $cursor
  }
  dict set seen [$net getName] 1
  set children {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CLKBUF|INV|ICG)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend children [list [$out getNet] [location $inst]]
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaf_order $net
  }
  while {[llength $children]} {
    set best 0
    for {set index 1} {$index < [llength $children]} {incr index} {
      if {[distance [lindex $children $index 1] $cursor] < [distance [lindex $children $best 1] $cursor]} {
        set best $index
      }
    }
    lassign [lindex $children $best] child place
    set children [lreplace $children $best $best]
    set cursor [clock_leaves $child $place]
  }
  return $cursor
}

set leaf_order {}
set seen {}
foreach port {clk hclk} {
  set net [[$block findBTerm $port] getNet]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  clock_leaves $net [list [$pin xCenter] [$pin yCenter]]
}
set leaf_index {}
set position 0
foreach net $leaf_order {
  dict set leaf_index [$net getName] $position
  incr position
}

# units: a synchronizer's two stages stay together, first stage ahead
proc leaf_of {flop} {
  upvar leaf_index leaf_index
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL" || ![dict exists $leaf_index [$net getName]]} {
    utl::error FLW 764 "[$flop getName] hangs on no leaf of the clock trees"
  }
  dict get $leaf_index [$net getName]
}

set class_chains {}
set class_units {}
set crossings_before 0
set links 0
dict for {chain record} $chains {
  set class [dict get $record class]
  if {$chain == $chain_count - 1} {
    set class fabric
  }
  dict lappend class_chains $class $chain
  set flops [dict get $record flops]
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    if {$index} {
      incr links
      if {[leaf_of $flop] != [leaf_of [lindex $flops [expr {$index - 1}]]]} {
        incr crossings_before
      }
    }
    if {[regexp {\.stage1(\\?\[\d+\\?\])?$} [lindex [split [$flop getName] \$] 0]]} {
      set second [lindex $flops [expr {$index + 1}]]
      dict lappend class_units $class [list [leaf_of $flop] [location $flop] [list $flop $second]]
      incr index
      incr links
      continue
    }
    dict lappend class_units $class [list [leaf_of $flop] [location $flop] [list $flop]]
  }
}

# each class's units in leaf order, and within a leaf a walk from the nearest unit
proc ordered_units {units} {
  set by_leaf {}
  foreach unit $units {
    dict lappend by_leaf [lindex $unit 0] $unit
  }
  set order {}
  set cursor {0 0}
  foreach leaf [lsort -integer [dict keys $by_leaf]] {
    set rest [dict get $by_leaf $leaf]
    while {[llength $rest]} {
      set best 0
      for {set index 1} {$index < [llength $rest]} {incr index} {
        if {[distance [lindex $rest $index 1] $cursor] < [distance [lindex $rest $best 1] $cursor]} {
          set best $index
        }
      }
      set unit [lindex $rest $best]
      set rest [lreplace $rest $best $best]
      lappend order $unit
      set cursor [location [lindex $unit 2 end]]
    }
  }
  return $order
}

# pieces of equal length, cut at a leaf boundary where one lies within a tenth of a chain's length
proc cut_pieces {order pieces max_length} {
  set total 0
  foreach unit $order {
    incr total [llength [lindex $unit 2]]
  }
  set slack [expr {max(1, $total / $pieces / 10)}]
  set result {}
  set start 0
  set before 0
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set target [expr {round($total * $piece / double($pieces))}]
    set best ""
    set count $before
    for {set index $start} {$index < [llength $order]} {incr index} {
      incr count [llength [lindex $order $index 2]]
      if {$count - $before > $max_length} break
      set gap [expr {abs($count - $target)}]
      if {$gap > $slack && $count > $target} break
      set boundary [expr {$index + 1 == [llength $order] || [lindex $order $index 0] != [lindex $order [expr {$index + 1}] 0]}]
      set score [expr {$gap + ($boundary ? 0 : $slack + 1)}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $index $count]
      }
    }
    if {$best eq ""} {
      utl::error FLW 768 "no cut for piece $piece of $pieces"
    }
    lassign $best score end count
    lappend result [lrange $order $start $end]
    set start [expr {$end + 1}]
    set before $count
  }
  lappend result [lrange $order $start end]
  return $result
}

set columns {}
set column_groups {}
foreach group [$block getGroups] {
  if {[string match CLAMP_* [$group getName]]} {
    lappend column_groups $group
    lappend columns [lindex [[$group getRegion] getBoundaries] 0]
  }
}
if {![llength $column_groups]} {
  utl::error FLW 771 "no clamp column for the switched chains' outputs"
}

# a switched chain leaves through its clamp, at the foot of the column nearest its last flop
proc end_cost {class last output_pin columns} {
  if {$class ne "switched"} {
    return [distance [location $last] $output_pin]
  }
  lassign [location $last] x y
  set best ""
  foreach box $columns {
    set foot [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
    set cost [expr {[distance [list $x $y] $foot] + [distance $foot $output_pin]}]
    if {$best eq "" || $cost < $best} {
      set best $cost
    }
  }
  return $best
}

proc port_location {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [$box xCenter] [$box yCenter]
}

# a unit list walked from the unit nearest a point
proc walk_from {units point} {
  set order {}
  set cursor $point
  while {[llength $units]} {
    set best 0
    for {set index 1} {$index < [llength $units]} {incr index} {
      if {[distance [lindex $units $index 1] $cursor] < [distance [lindex $units $best 1] $cursor]} {
        set best $index
      }
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    set cursor [location [lindex $unit 2 end]]
  }
  return $order
}

# pieces to chains, the cheapest pairing first. A piece's leaves stay in tree order, but the leaf
# nearest the scan input goes first and the one nearest the exit last, which costs at most two
# crossings and keeps the port links short.
set assignment {}
dict for {class members} $class_chains {
  set pieces [cut_pieces [ordered_units [dict get $class_units $class]] [llength $members] $max_length]
  set options {}
  for {set piece 0} {$piece < [llength $pieces]} {incr piece} {
    set groups {}
    foreach unit [lindex $pieces $piece] {
      if {![llength $groups] || [lindex $groups end 0 0] != [lindex $unit 0]} {
        lappend groups [list $unit]
      } else {
        lset groups end [concat [lindex $groups end] [list $unit]]
      }
    }
    dict set piece_groups $class $piece $groups
    foreach chain $members {
      set start [port_location $block "scan_in\[$chain\]"]
      set finish [port_location $block "scan_out\[$chain\]"]
      set starts {}
      set ends {}
      for {set group 0} {$group < [llength $groups]} {incr group} {
        set start_cost ""
        set end_cost ""
        foreach unit [lindex $groups $group] {
          set cost [distance $start [location [lindex $unit 2 0]]]
          if {$start_cost eq "" || $cost < $start_cost} {
            set start_cost $cost
          }
          set cost [end_cost $class [lindex $unit 2 end] $finish $columns]
          if {$end_cost eq "" || $cost < $end_cost} {
            set end_cost $cost
          }
        }
        lappend starts [list $start_cost $group]
        lappend ends [list $end_cost $group]
      }
      set starts [lsort -integer -index 0 $starts]
      set ends [lsort -integer -index 0 $ends]
      set first [lindex $starts 0 1]
      set last [lindex $ends 0 1]
      if {$first == $last && [llength $groups] > 1} {
        if {[lindex $starts 1 0] - [lindex $starts 0 0] < [lindex $ends 1 0] - [lindex $ends 0 0]} {
          set first [lindex $starts 1 1]
        } else {
          set last [lindex $ends 1 1]
        }
      }
      set cost [expr {[lindex $starts 0 0] + [lindex $ends 0 0]}]
      lappend options [list $cost $piece $chain $first $last]
    }
  }
  set taken_pieces {}
  set taken_chains {}
  foreach option [lsort -integer -index 0 $options] {
    lassign $option cost piece chain first last
    if {[dict exists $taken_pieces $piece] || [dict exists $taken_chains $chain]} continue
    dict set taken_pieces $piece 1
    dict set taken_chains $chain 1
    set groups [dict get $piece_groups $class $piece]
    set start [port_location $block "scan_in\[$chain\]"]
    set finish [port_location $block "scan_out\[$chain\]"]
    set units [walk_from [lindex $groups $first] $start]
    for {set group 0} {$group < [llength $groups]} {incr group} {
      if {$group != $first && $group != $last} {
        lappend units {*}[lindex $groups $group]
      }
    }
    if {$last != $first} {
      # the exit leaf is walked from its unit nearest the exit and then reversed
      set exit_units [lindex $groups $last]
      set best 0
      for {set index 1} {$index < [llength $exit_units]} {incr index} {
        if {[end_cost $class [lindex $exit_units $index 2 end] $finish $columns] < [end_cost $class [lindex $exit_units $best 2 end] $finish $columns]} {
          set best $index
        }
      }
      set finish_unit [lindex $exit_units $best]
      set exit_units [lreplace $exit_units $best $best]
      set walked [walk_from $exit_units [location [lindex $finish_unit 2 end]]]
      lappend units {*}[lreverse $walked] $finish_unit
    }
    dict set assignment $chain [concat {*}[lmap unit $units {lindex $unit 2}]]
  }
}
if {[dict size $assignment] != $chain_count} {
  utl::error FLW 766 "ordered [dict size $assignment] of $chain_count chains"
}

# stitch again, from each chain's head net to its output cell
set crossings_after 0
set old_nets {}
set output_cells {}
set clamps {}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
dict for {chain flops} $assignment {
  set previous [dict get $chains $chain head]
  set previous_flop ""
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    lappend old_nets [[$scan_input getNet] getName]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous_flop ne "" && [leaf_of $flop] != [leaf_of $previous_flop]} {
      incr crossings_after
    }
    set previous_flop $flop
  }
  lassign [[lindex $flops end] getLocation] last_x last_y
  set tail [dict get $chains $chain tail]
  if {[dict get $chains $chain class] eq "switched"} {
    lappend old_nets [[$tail getNet] getName]
    set clamp [$tail getInst]
    $clamp setDoNotTouch 0
    $tail disconnect
    $tail connect $previous

    # the clamp moves to the foot of the column nearest the last flop, since its enable from the
    # power controller times through it to the port in every mode
    set best ""
    foreach group $column_groups {
      set cost [end_cost switched [lindex $flops end] [port_location $block "scan_out\[$chain\]"] \
        [list [lindex [[$group getRegion] getBoundaries] 0]]]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $group]
      }
    }
    set group [lindex $best 1]
    if {[$clamp getGroup] ne $group} {
      [$clamp getGroup] removeInst $clamp
      $group addInst $clamp
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    $clamp setOrigin [$box xMin] [$box yMin]

    # the path from the clamp to the port is built again from its new place
    set clamped [[$clamp findITerm Y] getNet]
    lappend old_nets [$clamped getName]
    [$clamp findITerm Y] disconnect
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [[$port_net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      utl::error FLW 772 "scan_out\[$chain\] is driven by [$driver getName] ([[$driver getMaster] getName]), no buffer"
    }
    lappend old_nets [[[$driver findITerm A] getNet] getName]
    odb::dbInst_destroy $driver
    set name scan_out_clamped_$chain
    for {set suffix 1} {[$block findNet $name] ne "NULL"} {incr suffix} {
      set name scan_out_clamped_${chain}_$suffix
    }
    set clamped [odb::dbNet_create $block $name]
    [$clamp findITerm Y] connect $clamped
    set name scan_out_driver_$chain
    for {set suffix 1} {[$block findInst $name] ne "NULL"} {incr suffix} {
      set name scan_out_driver_${chain}_$suffix
    }
    set cell [odb::dbInst_create $block $buffer_master $name]
    [$cell findITerm A] connect $clamped
    [$cell findITerm Y] connect $port_net
    $cell setOrigin [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    $clamp setDoNotTouch 1
    dict set output_cells $chain $name
    dict set clamps $chain [$clamp getName]
  } else {
    # the port's old driver goes, and a buffer beside the last flop drives it
    set port_net [$tail getNet]
    set driver [[$port_net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      utl::error FLW 770 "[$tail getName] is driven by [$driver getName] ([[$driver getMaster] getName]), no buffer"
    }
    lappend old_nets [[[$driver findITerm A] getNet] getName]
    odb::dbInst_destroy $driver
    set name scan_out_driver_$chain
    if {[$block findInst $name] ne "NULL"} {
      set name scan_out_tail_$chain
    }
    set cell [odb::dbInst_create $block $buffer_master $name]
    [$cell findITerm A] connect $previous
    [$cell findITerm Y] connect $port_net
    $cell setOrigin $last_x $last_y
    $cell setPlacementStatus PLACED
    dict set output_cells $chain $name
  }
}

# buffers left driving nothing once their link moved
set removed 0
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    continue
  }
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  if {![$driver isOutputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
  lappend old_nets [[[$inst findITerm A] getNet] getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}

# the chain report follows the new order
set report_path $::env(REPORTS_DIR)/scan_chains.json
set source [open $report_path]
set text [read $source]
close $source
if {[string first "\"order\": \"clock leaf\"" $text] < 0} {
  file copy -force $report_path $::env(REPORTS_DIR)/scan_chains_placed.json
}
set roots [dict create plain clk switched u_region_clock_gate.u_icg fabric hclk]
set records {}
dict for {chain flops} [lsort -stride 2 -integer -index 0 $assignment] {
  set class [dict get $chains $chain class]
  if {$chain == $chain_count - 1} {
    set class fabric
  }
  set clamp null
  set output_cell [json_string [dict get $output_cells $chain]]
  if {$class eq "switched"} {
    set clamp [json_string [dict get $clamps $chain]]
  }
  set length [llength $flops]
  set names [join [lmap flop $flops {json_string [plain_name $flop]}] ",\n        "]
  lappend records [format {    {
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
    }} $chain [expr {$class eq "plain" ? "always_on" : $class}] [dict get $roots $class] $length \
    [expr {$length % 2 ? "true" : "false"}] $chain $chain $output_cell $clamp $names]
}
set start [string first "\"order\": \"clock leaf\"" $text]
if {$start < 0} {
  set start [string first "\"chains\": \[" $text]
}
set end [string first "\"held\":" $text]
if {$start < 0 || $end < $start} {
  utl::error FLW 767 "$report_path has no chains and held sections"
}
set report [open $report_path w]
puts -nonewline $report [string range $text 0 [expr {$start - 1}]]
puts $report "\"order\": \"clock leaf\",\n  \"chains\": \[\n[join $records ",\n"]\n  \],"
puts -nonewline $report "  [string range $text $end end]"
close $report

puts "scan order: $links links, $crossings_before across clock leaves before, $crossings_after after;\
  [llength $leaf_order] leaves; $removed idle buffers removed"
