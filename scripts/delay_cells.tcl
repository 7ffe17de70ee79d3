source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage [expr {[info exists ::env(OTX_DELAY_STAGE)] ? $::env(OTX_DELAY_STAGE) : "6_final"}]
if {$stage ni {4_1_cts 5_1_grt 5_route 6_final}} {
  utl::error FLW 780 "delay cells: stage $stage is none of 4_1_cts, 5_1_grt, 5_route and 6_final"
}
set odb $::env(RESULTS_DIR)/$stage.odb
if {![file exists $odb]} {
  utl::error FLW 781 "delay cells: no database $odb"
}
set reports $::env(OTX_REPORT_DIR)
file mkdir $reports
set started [clock milliseconds]
read_db $odb
source $::env(LAYER_PARASITICS_FILE)

# parasitics before the constraints, whose port budgets take their reference register from the
# clock arrivals at the moment they are read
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
  # the flow writes a SPEF of the final stage only; other routed stages are extracted here, and
  # the file goes to this report's folder, not to the results
  set spef $reports/$stage.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
  set parasitics "extraction in this session"
}

# the flow's view: functional constraints with scan_en free, both corners
set ::clock_tree_built 1
set ::env(OTX_SCAN_EN_FREE) 1
read_sdc -mode free $::env(OTX_SDC)
set_propagated_clock [all_clocks]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
puts "delay cells: $stage, parasitics: $parasitics, worst hold [format %.1f $hold_wns] ps"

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

proc output_net {inst} {
  set iterm [output_iterm $inst]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# load pins at the ends of a net's buffer tree
proc tree_loads {net} {
  global loads_of
  set key [$net getId]
  if {[info exists loads_of($key)]} {
    return $loads_of($key)
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set out [output_net $inst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $out ne "NULL"} {
      lappend loads {*}[tree_loads $out]
    } else {
      lappend loads $iterm
    }
  }
  lappend loads {*}[$net getBTerms]
  set loads_of($key) $loads
}

# the pin that drives a net, behind any buffers, inverters and delay cells, as {port name} or
# {pin iterm}, or {none}
proc tree_driver {net} {
  global driver_of
  set key [$net getId]
  if {[info exists driver_of($key)]} {
    return $driver_of($key)
  }
  set driver none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list port [$bterm getName]]
    }
  }
  set iterm [$net getFirstOutput]
  if {$driver eq "none" && $iterm ne "NULL"} {
    set inst [$iterm getInst]
    set in [input_net $inst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && $in ne "NULL"} {
      set driver [tree_driver $in]
    } else {
      set driver [list pin $iterm]
    }
  }
  set driver_of($key) $driver
}

# delay cells
set instances 0
set delay_cells {}
set origins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr instances
  set name [$master getName]
  if {[string match HB* $name] || ([regexp {^(trunk_|mode_)?hold} [$inst getName]] && [regexp {^(BUF|HB)} $name])} {
    lappend delay_cells $inst
    set prefix [regsub {[0-9]*$} [plain [$inst getName]] {}]
    dict incr origins [expr {[regexp {^[a-z_]+$} $prefix] ? $prefix : "other"}]
  }
}
if {![llength $delay_cells]} {
  utl::error FLW 782 "delay cells: none in $stage.odb"
}
puts "delay cells: [llength $delay_cells] among $instances instances"

# cells that serve the same loads lie on one run and share its worst hold path
set runs {}
foreach inst $delay_cells {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    dict lappend runs unconnected $inst
    continue
  }
  set key [lsort [tree_loads $net]]
  dict lappend runs $key $inst
}
puts "delay cells: [dict size $runs] runs"

# worst hold path through each run, at the fast corner
set worst {}
dict for {key cells} $runs {
  if {$key eq "unconnected"} continue
  set pin [sta::db_to_sta_pin [output_iterm [lindex $cells 0]]]
  set found ""
  foreach path [find_timing_paths -path_delay min -scene fast -through $pin -group_path_count 1 -endpoint_path_count 1] {
    if {$found eq "" || [get_property $path slack] < [get_property $found slack]} {
      set found $path
    }
  }
  dict set worst $key $found
}
puts "delay cells: worst paths found, [expr {([clock milliseconds] - $started) / 1000}] s"

set class_names {
  "scan link, one leaf"
  "scan link, across leaves"
  "scan link from scan_in"
  "scan_en"
  "functional, from registers"
  "functional, from input ports"
  "clock gate enables"
  "SRAM inputs"
  "outputs and untimed"
}

proc clock_net {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  [$iterm getNet] getName
}

# class of a run by the endpoint of its worst hold path, and for scan pins by the driver behind the cells
proc classify {path first} {
  if {$path eq ""} {
    set load [lindex [tree_loads [output_net $first]] 0]
    if {$load eq ""} {
      return [list 9 "no load"]
    }
    if {[string match *dbBTerm* $load]} {
      return [list 9 "untimed, port"]
    }
    return [list 9 "untimed, [regsub {x[0-9p]+_ASAP7.*$} [[[$load getInst] getMaster] getName] {}]/[[$load getMTerm] getName]"]
  }
  set endpoint [get_property $path endpoint]
  if {[$endpoint is_top_level_port]} {
    return [list 9 "output port"]
  }
  set iterm [sta::sta_to_db_pin $endpoint]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  set pin [[$iterm getMTerm] getName]
  set kind "[regsub {x[0-9p]+_ASAP7.*$} $master_name {}]/$pin"
  if {[$master isBlock]} {
    return 8
  }
  if {[string match ICG* $master_name]} {
    if {$pin in {ENA SE}} {
      return 7
    }
    return [list 9 $kind]
  }
  if {![$master isSequential]} {
    return [list 9 $kind]
  }
  lassign [tree_driver [input_net $first]] driven_by driver
  if {$driven_by eq "pin"} {
    set driver_master [[$driver getInst] getMaster]
    set driver_kind "[regsub {x[0-9p]+_ASAP7.*$} [$driver_master getName] {}]/[[$driver getMTerm] getName]"
  } else {
    set driver_kind "port $driver"
  }
  if {$pin eq "SI"} {
    if {$driven_by eq "port" && [string match scan_in* $driver]} {
      return 3
    }
    if {$driven_by eq "pin" && [string match SDF* [$driver_master getName]] && [[$driver getMTerm] getName] eq "QN"} {
      if {[clock_net [$driver getInst]] eq [clock_net $inst]} {
        return 1
      }
      return 2
    }
    return [list 9 "SI from $driver_kind"]
  }
  if {$pin eq "SE"} {
    if {$driven_by eq "port" && $driver eq "scan_en"} {
      return 4
    }
    return [list 9 "SE from $driver_kind"]
  }
  if {$pin eq "CLK"} {
    return [list 9 $kind]
  }
  if {[[get_property $path startpoint] is_top_level_port]} {
    return 6
  }
  return 5
}

foreach index {1 2 3 4 5 6 7 8 9} {
  dict set classes $index [dict create cells 0 area 0.0 endpoints {} kinds {}]
}
set rows {}
dict for {key cells} $runs {
  if {$key eq "unconnected"} {
    set class {9 unconnected}
    set path ""
  } else {
    set path [dict get $worst $key]
    set class [classify $path [lindex $cells 0]]
  }
  set index [lindex $class 0]
  set endpoint [expr {$path eq "" ? "" : [get_full_name [get_property $path endpoint]]}]
  set slack [expr {$path eq "" ? "null" : [format %.2f [get_property $path slack]]}]
  if {$endpoint ne ""} {
    dict set classes $index endpoints $endpoint [get_property $path endpoint]
  }
  foreach inst $cells {
    set master [$inst getMaster]
    dict set classes $index cells [expr {[dict get $classes $index cells] + 1}]
    dict set classes $index area [expr {[dict get $classes $index area] + \
                                        [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {$index == 9} {
      set kind [lindex $class 1]
      set kinds [dict get $classes $index kinds]
      dict set classes $index kinds $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] + 1 : 1}]
    }
    lappend rows [list [plain [$inst getName]] [$master getName] $index $endpoint $slack]
  }
}

# clock arrivals of each endpoint's worst hold path at the fast corner, for the scan links and the SRAMs;
# the launch arrival comes back from the skew that the timer reports (launch less capture, less the
# pessimism credit and the hold uncertainty)
foreach index {1 2 8} {
  set pins [dict values [dict get $classes $index endpoints]]
  set skews {}
  set credits {}
  if {[llength $pins]} {
    foreach path [find_timing_paths -path_delay min -scene fast -to $pins -group_path_count [llength $pins] \
                    -endpoint_path_count 1] {
      if {[[get_property $path startpoint] is_top_level_port]} continue
      set capture [$path target_clk_arrival]
      set launch [expr {[$path clk_skew] + [$path data_required_time] - [$path margin]}]
      lappend skews [format %.2f [expr {($capture - $launch) * 1e12}]]
      lappend credits [format %.2f [expr {-[$path check_crpr] * 1e12}]]
    }
  }
  dict set classes $index skew $skews
  dict set classes $index crpr $credits
}
puts "delay cells: classes done, [expr {([clock milliseconds] - $started) / 1000}] s"

# clock trees from each port to the register clock pins: cell levels, and the arrival of the rising edge
# at each pin, midway between early and late, at both corners
set region_gate u_region_clock_gate.u_icg
set clock_rows {}
foreach clock {clk hclk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 783 "delay cells: no clock port $clock"
  }
  set leaves {}
  set pending [list [list [$bterm getNet] 0 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net level behind_gate
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend leaves [list $iterm $level $behind_gate]
        }
        continue
      }
      set gate [expr {$behind_gate || [plain [$inst getName]] eq $region_gate}]
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend pending [list $out [expr {$level + 1}] $gate]
      }
    }
  }
  if {![llength $leaves]} {
    utl::error FLW 784 "delay cells: $clock reaches no register"
  }
  set groups [list $clock $leaves]
  if {$clock eq "clk"} {
    set region [lmap leaf $leaves { if {[lindex $leaf 2]} { set leaf } else continue }]
    if {![llength $region]} {
      utl::error FLW 785 "delay cells: no register behind $region_gate"
    }
    lappend groups "clk behind $region_gate" $region
  }
  foreach {label group} $groups {
    set levels {}
    set arrivals {}
    foreach leaf $group {
      lassign $leaf iterm level
      dict incr levels $level
      set pin [sta::db_to_sta_pin $iterm]
      foreach scene {slow fast} {
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          utl::error FLW 786 "delay cells: no rising $clock edge at [get_full_name $pin]: $text"
        }
        dict lappend arrivals $scene [expr {($early + $late) / 2}]
      }
    }
    set row [dict create clock $label registers [llength $group] levels $levels]
    foreach scene {slow fast} {
      set times [dict get $arrivals $scene]
      dict set row $scene [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                             [tcl::mathfunc::max {*}$times]]
    }
    lappend clock_rows $row
  }
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_list {items} {
  return "\[[join $items ", "]\]"
}

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set file [open $reports/delay_cells_$stage.json w]
puts $file "\{"
puts $file "  \"stage\": [json_string $stage],"
puts $file "  \"parasitics\": [json_string $parasitics],"
puts $file "  \"view\": \"func.sdc with scan_en free, hold at the fast corner\","
puts $file "  \"hold_wns_ps\": [format %.2f $hold_wns],"
puts $file "  \"instances\": $instances,"
puts $file "  \"delay_cells\": [llength $delay_cells],"
set endpoints {}
foreach row $rows {
  if {[lindex $row 3] ne ""} {
    dict set endpoints [lindex $row 3] 1
  }
}
puts $file "  \"runs\": [dict size $runs],"
puts $file "  \"endpoints\": [dict size $endpoints],"
puts $file "  \"names\": \{[join [lmap {prefix count} [lsort -stride 2 -index 1 -integer -decreasing $origins] { string cat [json_string $prefix] ": " $count }] ", "]\},"
puts $file "  \"seconds\": [format %.1f $seconds],"
puts $file "  \"classes\": \["
set lines {}
foreach index {1 2 3 4 5 6 7 8 9} {
  set class [dict get $classes $index]
  set line "    \{\"class\": [json_string [lindex $class_names [expr {$index - 1}]]], \"cells\": [dict get $class cells],"
  append line " \"area_um2\": [format %.3f [dict get $class area]], \"endpoints\": [dict size [dict get $class endpoints]]"
  if {[dict exists $class skew]} {
    append line ", \"skew_ps\": [json_list [dict get $class skew]], \"crpr_ps\": [json_list [dict get $class crpr]]"
  }
  if {$index == 9} {
    append line ", \"kinds\": \{[join [lmap {kind count} [dict get $class kinds] { string cat [json_string $kind] ": " $count }] ", "]\}"
  }
  lappend lines "$line\}"
}
puts $file [join $lines ",\n"]
puts $file "  \],"
puts $file "  \"clocks\": \["
set lines {}
foreach row $clock_rows {
  set line "    \{\"clock\": [json_string [dict get $row clock]], \"registers\": [dict get $row registers],"
  append line " \"levels\": \{[join [lmap level [lsort -integer [dict keys [dict get $row levels]]] { string cat "\"$level\": " [dict get $row levels $level] }] ", "]\}"
  foreach scene {slow fast} {
    lassign [dict get $row $scene] least mean most
    append line ", \"insertion_${scene}_ps\": \{\"min\": [format %.2f $least], \"mean\": [format %.2f $mean], \"max\": [format %.2f $most]\}"
  }
  lappend lines "$line\}"
}
puts $file [join $lines ",\n"]
puts $file "  \],"
puts $file "  \"cells\": \["
puts $file [join [lmap row $rows {
  lassign $row name master index endpoint slack
  string cat "    \[" [json_string $name] ", " [json_string $master] ", $index, " [json_string $endpoint] ", $slack\]"
}] ",\n"]
puts $file "  \]"
puts $file "\}"
close $file
puts "delay cells: [llength $delay_cells] in [dict size $runs] runs, written to $reports/delay_cells_$stage.json in [format %.0f $seconds] s"
