source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins leave the tree builder's sinks, so that it does not build them a tree of their
# own ahead of the registers; they join the register tree's leaves afterwards
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 740 "[$inst getName] has no clock"
  }
  dict set sram_clocks [$inst getName] [$net getName]
  $pin disconnect
}
puts "cts: [dict size $sram_clocks] SRAM clock pins held back"

# clock wires are estimated on M5, where the router puts them
set_wire_rc -clock -layer M5

# slew aim on the clock pins at the slow corner: the 60 ps bar holds at the typical corner, where
# the kit's buffers switch 1.5 times faster, so 60 ps here leaves about a third for routed wires
set_max_transition $::env(OTX_CTS_SLEW) -clock_path [all_clocks]

# the tree builder keeps new cells out of a region, so the region's tree buffers piled up along
# its edges and drove long wires (run 011); the region is taken down while the tree is built, so
# that they stand among the registers they clock, and set up again with its group after
set region [$block findRegion VDD_SW]
set region_box [lindex [$region getBoundaries] 0]
set region_corners [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]]
set switched_group [$block findGroup VDD_SW]
odb::dbRegion_destroy $region

set_dont_use $::env(DONT_USE_CELLS)

# each clock gate that drives a leaf's worth of registers is sized to drive them itself, so that the
# tree puts no buffer behind it; the netlist's gates are kept untouched, so the mark is lifted for
# the swap
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks [expr {[llength [$gated getITerms]] - 1}]
  if {$sinks < 2 || $sinks > $::env(OTX_CTS_GATE_SINKS)} continue
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $::env(OTX_CTS_GATE_CELL)]
  $inst setDoNotTouch $kept
  incr resized
}
puts "cts: $resized clock gates now $::env(OTX_CTS_GATE_CELL)"
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(OTX_CTS_LEAF_SINKS) -sink_clustering_max_diameter $::env(OTX_CTS_LEAF_SPAN) \
  -root_buf $::env(OTX_CTS_ROOT_BUFFER) -buf_list $::env(OTX_CTS_BUFFERS) {*}$::env(OTX_CTS_ARGS)

# new cells join the switched domain where they belong before each legalization
proc legalize {} {
  source $::env(OTX_FLOW_DIR)/domains.tcl
  detailed_placement
}
set region [odb::dbRegion_create $block VDD_SW]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$region_corners
$region addGroup $switched_group
source $::env(OTX_FLOW_DIR)/domains.tcl
detailed_placement

# from here on repairs keep every clock pin under the bar with a smaller margin, so that they do
# not spend their rounds on edges that pass at the typical corner
set_max_transition $::env(OTX_CLOCK_SLEW_LIMIT) -clock_path [all_clocks]

# every clock gate drives at most a leaf's worth of sinks itself, and a tree beyond that
set gates 0
set widest 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks [expr {[llength [$net getITerms]] - 1}]
  set widest [expr {max($widest, $sinks)}]
  incr gates
  if {$sinks > $::env(OTX_CTS_LEAF_SINKS)} {
    utl::error FLW 742 "[$inst getName] drives $sinks clock pins itself, over the leaf's $::env(OTX_CTS_LEAF_SINKS)"
  }
}
puts "cts: $gates clock gates, at most $widest pins on a gate's own net"

# each SRAM hangs on the leaf net of its own tree whose driver is nearest to its clock pin
proc tree_leaves {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $root_name]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|CLKBUF|INV)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

dict for {name root} $sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set x [[$pin getBBox] xCenter]
  set y [[$pin getBBox] yCenter]
  set best ""
  set best_distance 0
  foreach net [tree_leaves $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 741 "no leaf of $root's tree for $name"
  }
  $pin connect $best
  # the SRAM's clock pin loads its leaf like several registers: the leaves that took one were the
  # slowest at the clock pins (61.1 ps at the typical corner on run 021, over the bar of 60), so
  # their driver goes one size up
  set driver [[$best getFirstOutput] getInst]
  set larger [dict create BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL]
  set driver_master [[$driver getMaster] getName]
  if {[dict exists $larger $driver_master]} {
    set kept [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $driver swapMaster [[ord::get_db] findMaster [dict get $larger $driver_master]]
    $driver setDoNotTouch $kept
  }
  puts "cts: $name on [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from its driver, now [[$driver getMaster] getName]"
}

# scan chains again in the order of the tree's leaves: stitched by location before the tree, a chain
# crossed leaves at most of its links, and each crossing paid the tree's skew in hold padding
if {$::env(OTX_SCAN_ORDER) eq "leaf"} {
  source $::env(OTX_FLOW_DIR)/scan_order.tcl
  legalize
}

# scan_en's own tree, in place of the string of buffers that the placement's repair left it
source $::env(OTX_FLOW_DIR)/scan_enable_tree.tcl
legalize

# port budgets follow the tree from here on; scan_en, whose setup the placement's constraints left
# out, is timed to its bound from here on
set ::clock_tree_built 1
unset_path_exceptions -setup -from [get_ports scan_en]
read_sdc $::env(OTX_SDC)
set_propagated_clock [all_clocks]
source $::env(OTX_FLOW_DIR)/port_clocks.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper
legalize
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
