source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage [expr {[info exists ::env(OTX_CLOCK_STAGE)] ? $::env(OTX_CLOCK_STAGE) : "6_final"}]
if {$stage ni {4_1_cts 5_1_grt 5_route 6_final}} {
  utl::error FLW 790 "clock tree: stage $stage is none of 4_1_cts, 5_1_grt, 5_route and 6_final"
}
set odb $::env(RESULTS_DIR)/$stage.odb
if {![file exists $odb]} {
  utl::error FLW 791 "clock tree: no database $odb"
}
set reports $::env(OTX_REPORT_DIR)
file mkdir $reports
set started [clock milliseconds]
read_db $odb
source $::env(LAYER_PARASITICS_FILE)

# read the parasitics before the constraints, as the port budgets take their reference register
# from the clock arrivals at the time they are read
set spef $::env(RESULTS_DIR)/$stage.spef
if {$stage eq "4_1_cts"} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} elseif {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set parasitics "[file tail $spef]"
} else {
  # the flow writes a SPEF for the final stage alone, so this one is extracted into the report
  # folder and deleted once read, which leaves the results untouched
  set spef $reports/clock_tree_$stage.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
  set parasitics "extraction in this session"
}

# functional view, scan_en free
set ::clock_tree_built 1
set ::env(OTX_SCAN_EN_FREE) 1
read_sdc -mode free $::env(OTX_SDC)
set_propagated_clock [all_clocks]
puts "clock tree: $stage, parasitics: $parasitics"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ {}} $name
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# die areas from the switched region
set region [$block findRegion VDD_SW]
if {$region eq "NULL" || ![llength [$region getBoundaries]]} {
  utl::error FLW 792 "clock tree: no region VDD_SW in $stage.odb"
}
set region_box [lindex [$region getBoundaries] 0]
set region_x0 [$region_box xMin]
set region_x1 [$region_box xMax]
set mid_y [$region_box yMin]
set tile_x [expr {($region_x0 + $region_x1) / 2}]
set area_names {"west strip" "tile 0 lower" "tile 0 upper" "tile 1 lower" "tile 1 upper" "east strip"}

proc area_of {inst} {
  global region_x0 region_x1 tile_x mid_y
  set box [$inst getBBox]
  set x [$box xCenter]
  if {$x < $region_x0} {
    return "west strip"
  }
  if {$x > $region_x1} {
    return "east strip"
  }
  return "tile [expr {$x < $tile_x ? 0 : 1}] [expr {[$box yCenter] < $mid_y ? "lower" : "upper"}]"
}

# tree walk from a clock port
set region_gate u_region_clock_gate.u_icg
proc walk_tree {clock} {
  global block region_gate level_of entry_of parent_of gate_above region_above
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 793 "clock tree: no clock port $clock"
  }
  set root [$bterm getNet]
  set id [$root getId]
  set level_of($id) 0
  set gate_above($id) ""
  set region_above($id) 0
  set registers {}
  set srams {}
  set gates {}
  set pending [list $root]
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    set id [$net getId]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [$iterm getMTerm]
      set clock_pin [expr {[$pin getName] in {CLK clk} || [$pin getSigType] eq "CLOCK"}]
      if {[$master isBlock]} {
        if {$clock_pin} {
          lappend srams $iterm
        }
        continue
      }
      set gate [string match ICG* [$master getName]]
      if {[$master isSequential] && !$gate} {
        if {$clock_pin} {
          lappend registers $iterm
        }
        continue
      }
      if {$gate && !$clock_pin} continue
      set out [output_iterm $inst]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      set next [$out getNet]
      set next_id [$next getId]
      if {[info exists level_of($next_id)]} continue
      set level_of($next_id) [expr {$level_of($id) + 1}]
      set entry_of($next_id) $iterm
      set parent_of($next_id) $net
      set gate_above($next_id) [expr {$gate ? [plain [$inst getName]] : $gate_above($id)}]
      set region_above($next_id) [expr {$region_above($id) || [plain [$inst getName]] eq $region_gate}]
      if {$gate} {
        lappend gates $inst
      }
      lappend pending $next
    }
  }
  return [list $registers $srams $gates]
}

# cells from the port to a net
proc clock_path {net} {
  global entry_of parent_of
  set path {}
  set id [$net getId]
  while {[info exists entry_of($id)]} {
    set path [linsert $path 0 $entry_of($id)]
    set id [$parent_of($id) getId]
  }
  return $path
}

# early and late arrival at a pin, falling past an inverter
proc arrival {pin scene} {
  global clock_name
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] ||
      [regexp "\\($clock_name \\^\\) r ---:--- f (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  utl::error FLW 794 "clock tree: no $clock_name edge at [get_full_name $pin]: $text"
}

proc midway {pin scene} {
  lassign [arrival $pin $scene] early late
  expr {($early + $late) / 2.0}
}

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# routed length without vias, or the pins' half perimeter before routing
proc wire_length {net} {
  global dbu
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [list [expr {[$wire getLength] / double($dbu)}] dbWire]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {$span / double($dbu)}] "pin box"]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_number {value} {
  expr {$value eq "" ? "null" : [format %.2f $value]}
}

proc json_object {pairs} {
  set items {}
  foreach {key value} $pairs {
    lappend items "[json_string $key]: $value"
  }
  return "\{[join $items ", "]\}"
}

proc json_list {items {indent ""}} {
  if {$indent eq ""} {
    return "\[[join $items ", "]\]"
  }
  return "\[\n$indent[join $items ",\n$indent"]\n[string range $indent 2 end]\]"
}

# levels of one register at the slow corner
proc level_rows {iterm} {
  global clock_name wire_nets
  set path [clock_path [$iterm getNet]]
  set port [get_ports $clock_name]
  set root [[lindex $path 0] getNet]
  set port_time [midway $port slow]
  set first [midway [sta::db_to_sta_pin [lindex $path 0]] slow]
  lassign [wire_length $root] length source
  dict set wire_nets [$root getId] $source
  set rows [list [json_object [list level 0 instance [json_string $clock_name] master [json_string port] \
    in_ps [json_number $port_time] cell_ps null wire_ps [json_number [expr {$first - $port_time}]] \
    fanout [fanout $root] net [json_string [plain [$root getName]]] wire_um [json_number $length]]]]
  set level 0
  foreach entry $path next [concat [lrange $path 1 end] [list $iterm]] {
    incr level
    set inst [$entry getInst]
    set out [output_iterm $inst]
    set net [$out getNet]
    set in_time [midway [sta::db_to_sta_pin $entry] slow]
    set out_time [midway [sta::db_to_sta_pin $out] slow]
    set next_time [midway [sta::db_to_sta_pin $next] slow]
    lassign [wire_length $net] length source
    dict set wire_nets [$net getId] $source
    lappend rows [json_object [list level $level instance [json_string [plain [$inst getName]]] \
      master [json_string [[$inst getMaster] getName]] in_ps [json_number $in_time] \
      cell_ps [json_number [expr {$out_time - $in_time}]] wire_ps [json_number [expr {$next_time - $out_time}]] \
      fanout [fanout $net] net [json_string [plain [$net getName]]] wire_um [json_number $length]]]
  }
  return $rows
}

# statistics of leaves {iterm area level slow fast gate region}
proc summary {leaves {paths 1}} {
  if {![llength $leaves]} {
    return null
  }
  set levels {}
  set slow {}
  set fast {}
  foreach leaf $leaves {
    lassign $leaf iterm area level slow_time fast_time
    dict incr levels $level
    lappend slow $slow_time
    lappend fast $fast_time
  }
  set ordered [lsort -real -index 3 $leaves]
  set pairs [list registers [llength $leaves] \
    levels [json_object [concat {*}[lmap level [lsort -integer [dict keys $levels]] { list $level [dict get $levels $level] }]]] \
    mean_level [json_number [expr {[tcl::mathop::+ {*}[lmap leaf $leaves { lindex $leaf 2 }]] / double([llength $leaves])}]]]
  foreach scene {slow fast} {
    set times [set $scene]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    lappend pairs ${scene}_ps [json_object [list min [json_number $least] \
      mean [json_number [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
      max [json_number $most] spread [json_number [expr {$most - $least}]]]]
  }
  if {$paths} {
    foreach {label leaf} [list earliest [lindex $ordered 0] latest [lindex $ordered end]] {
      set iterm [lindex $leaf 0]
      lappend pairs $label [json_object [list register [json_string [plain [[$iterm getInst] getName]]] \
        net [json_string [plain [[$iterm getNet] getName]]] levels [lindex $leaf 2] slow_ps [json_number [lindex $leaf 3]] \
        cells [json_list [level_rows $iterm] "          "]]]
    }
  }
  return [json_object $pairs]
}

# clk tree, and hclk's for its clock gates
set hclk_gates [lindex [walk_tree hclk] 2]
set clock_name clk
lassign [walk_tree clk] registers srams gates
if {![llength $registers]} {
  utl::error FLW 795 "clock tree: clk reaches no register"
}
puts "clock tree: [llength $registers] registers, [llength $srams] SRAM clock pins, [llength $gates] clock gates on clk"

# register arrivals by area
set leaves {}
set by_area {}
foreach name $area_names {
  dict set by_area $name {}
}
foreach iterm $registers {
  set id [[$iterm getNet] getId]
  set pin [sta::db_to_sta_pin $iterm]
  set area [area_of [$iterm getInst]]
  set leaf [list $iterm $area $level_of($id) [midway $pin slow] [midway $pin fast] $gate_above($id) $region_above($id)]
  lappend leaves $leaf
  dict lappend by_area $area $leaf
}
foreach name $area_names {
  if {![llength [dict get $by_area $name]]} {
    utl::error FLW 797 "clock tree: no clk register in the $name"
  }
}
set region_registers [llength [lsearch -all -exact -index 6 $leaves 1]]
if {!$region_registers} {
  utl::error FLW 796 "clock tree: no register behind $region_gate"
}
puts "clock tree: arrivals done, [expr {([clock milliseconds] - $started) / 1000}] s"

set sram_rows {}
set sram_areas {}
foreach iterm $srams {
  set inst [$iterm getInst]
  set pin [sta::db_to_sta_pin $iterm]
  set area [area_of $inst]
  dict lappend sram_areas $area [plain [$inst getName]]
  lappend sram_rows [json_object [list instance [json_string [plain [$inst getName]]] \
    master [json_string [[$inst getMaster] getName]] area [json_string $area] \
    net [json_string [plain [[$iterm getNet] getName]]] levels $level_of([[$iterm getNet] getId]) \
    slow_ps [json_number [midway $pin slow]] fast_ps [json_number [midway $pin fast]]]]
}

set wire_nets {}
set tree [summary $leaves]
set area_rows {}
foreach name $area_names {
  set group [dict get $by_area $name]
  set names [expr {[dict exists $sram_areas $name] ? [dict get $sram_areas $name] : {}}]
  set blocks {}
  foreach leaf $group {
    set parts [split [plain [[[lindex $leaf 0] getInst] getName]] .]
    dict incr blocks [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
  }
  lappend area_rows [json_object [list area [json_string $name] \
    srams [json_list [lmap sram $names { json_string $sram }]] \
    blocks [json_object [concat {*}[lmap unit [lsort -dictionary [dict keys $blocks]] { list $unit [dict get $blocks $unit] }]]] \
    behind_region_gate [llength [lsearch -all -exact -index 6 $group 1]] \
    summary [summary $group]]]
}
puts "clock tree: areas done, [expr {([clock milliseconds] - $started) / 1000}] s"

# clk pin of an instance
proc clock_iterm {inst} {
  global level_of
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [info exists level_of([[$iterm getNet] getId])]} {
      return $iterm
    }
  }
  utl::error FLW 798 "clock tree: [plain [$inst getName]] has no clk pin"
}

# worst hold paths at the fast corner and where their clocks part. The timer reports the launch
# arrival only inside its skew figure (launch less capture, less the CRPR credit and the hold
# uncertainty), so it is taken back from there.
set register_pins [lmap iterm $registers { sta::db_to_sta_pin $iterm }]
proc worst_hold {pins count} {
  global register_pins
  set paths [find_timing_paths -path_delay min -scene fast -from $register_pins -to $pins \
               -group_path_count $count -endpoint_path_count 1]
  set ranked [lsort -real -index 0 [lmap path $paths { list [$path slack] $path }]]
  set rows {}
  foreach item [lrange $ranked 0 [expr {$count - 1}]] {
    set path [lindex $item 1]
    set start [[sta::sta_to_db_pin [get_property $path startpoint]] getInst]
    set end [[sta::sta_to_db_pin [get_property $path endpoint]] getInst]
    set launch_net [[clock_iterm $start] getNet]
    set capture_net [[clock_iterm $end] getNet]
    set launch_path [clock_path $launch_net]
    set capture_path [clock_path $capture_net]
    set common 0
    foreach a $launch_path b $capture_path {
      if {$a eq "" || $b eq "" || [$a getInst] ne [$b getInst]} break
      incr common
    }
    set branch [[lindex $launch_path [expr {$common - 1}]] getInst]
    lassign [arrival [sta::db_to_sta_pin [output_iterm $branch]] fast] early late
    set capture [expr {[$path target_clk_arrival] * 1e12}]
    set launch [expr {([$path clk_skew] + [$path data_required_time] - [$path margin]) * 1e12}]
    lappend rows [json_object [list startpoint [json_string [plain [get_full_name [get_property $path startpoint]]]] \
      endpoint [json_string [plain [get_full_name [get_property $path endpoint]]]] \
      launch_net [json_string [plain [$launch_net getName]]] capture_net [json_string [plain [$capture_net getName]]] \
      branch [json_string [plain [$branch getName]]] branch_master [json_string [[$branch getMaster] getName]] \
      common_levels $common launch_levels [llength $launch_path] capture_levels [llength $capture_path] \
      launch_ps [json_number $launch] capture_ps [json_number $capture] \
      crpr_ps [json_number [expr {-[$path check_crpr] * 1e12}]] branch_spread_ps [json_number [expr {$late - $early}]] \
      slack_ps [json_number [expr {[$path slack] * 1e12}]]]]
  }
  return $rows
}

set sram_pins {}
foreach iterm $srams {
  foreach pin [[$iterm getInst] getITerms] {
    if {$pin ne $iterm && [$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend sram_pins [sta::db_to_sta_pin $pin]
    }
  }
}
set data_pins {}
foreach iterm $registers {
  set pin [[$iterm getInst] findITerm D]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    lappend data_pins [sta::db_to_sta_pin $pin]
  }
}
set hold_rows {}
foreach {label pins} [list "SRAM inputs from registers" $sram_pins "functional, register to register" $data_pins] {
  set rows [worst_hold $pins 20]
  if {![llength $rows]} {
    utl::error FLW 799 "clock tree: no hold path in the class $label"
  }
  lappend hold_rows [json_object [list class [json_string $label] pins [llength $pins] paths [json_list $rows "        "]]]
}
puts "clock tree: hold paths done, [expr {([clock milliseconds] - $started) / 1000}] s"

# clock gates, the region's apart
set icgs 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr icgs
  }
}
set behind {}
foreach inst $gates {
  dict set behind [plain [$inst getName]] 0
}
set gate_areas {}
foreach leaf $leaves {
  set gate [lindex $leaf 5]
  if {$gate ne "" && $gate ne $region_gate} {
    dict incr behind $gate
    dict lappend gate_areas [list [lindex $leaf 1] gated] $leaf
  } else {
    dict lappend gate_areas [list [lindex $leaf 1] plain] $leaf
  }
}
dict unset behind $region_gate
set counts [dict values $behind]
set widest [lindex [lsort -stride 2 -index 1 -integer -decreasing $behind] 0]
set gate_rows {}
foreach name $area_names {
  set pairs [list area [json_string $name]]
  foreach kind {gated plain} {
    set group [expr {[dict exists $gate_areas [list $name $kind]] ? [dict get $gate_areas [list $name $kind]] : {}}]
    lappend pairs $kind [summary $group 0]
  }
  lappend gate_rows [json_object $pairs]
}

set wire_sources {}
foreach source [dict values $wire_nets] {
  dict incr wire_sources $source
}

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set file [open $reports/clock_tree_$stage.json w]
puts $file "\{"
puts $file "  \"stage\": [json_string $stage],"
puts $file "  \"parasitics\": [json_string $parasitics],"
puts $file "  \"view\": \"func.sdc with scan_en free\","
puts $file "  \"clock\": \"clk\","
puts $file "  \"seconds\": [format %.1f $seconds],"
puts $file "  \"region\": [json_object [list name [json_string VDD_SW] \
  box_um [json_list [lmap value [list $region_x0 $mid_y $region_x1 [$region_box yMax]] { json_number [expr {$value / double($dbu)}] }]] \
  tile_split_um [json_number [expr {$tile_x / double($dbu)}]] mid_line_um [json_number [expr {$mid_y / double($dbu)}]]]],"
puts $file "  \"wire_lengths\": [json_object [concat {*}[lmap {source count} $wire_sources { list $source $count }]]],"
puts $file "  \"tree\": $tree,"
puts $file "  \"areas\": [json_list $area_rows "    "],"
puts $file "  \"srams\": [json_list $sram_rows "    "],"
puts $file "  \"hold\": [json_list $hold_rows "    "],"
puts $file "  \"gates\": [json_object [list icg_instances $icgs on_clk [llength $gates] on_hclk [llength $hclk_gates] \
  region_gate [json_string $region_gate] behind_region_gate $region_registers \
  own_gates [llength $counts] behind_own_gates [tcl::mathop::+ 0 {*}$counts] \
  most_behind_one [tcl::mathfunc::max 0 {*}$counts] widest_gate [json_string $widest] gates_without_register [llength [lsearch -all -exact $counts 0]] \
  areas [json_list $gate_rows "      "]]]"
puts $file "\}"
close $file
puts "clock tree: written to $reports/clock_tree_$stage.json in [format %.0f $seconds] s"
