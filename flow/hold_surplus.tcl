# Delay cells that hold repair left on paths which now miss setup, where the hold they bought is no
# longer needed. Hold padding is made before routing, against the clock arrivals and port references of
# that stage; on the routed and extracted design some of it is surplus. On run 014 the link from
# scan_in[12] carried four delay cells (205 ps at SS) with 59 ps of hold slack left at FF, and the path
# from s_axis_tkeep[10] three (118 ps) with 51 ps left, while both missed setup at sign-off.
#
# hold_surplus_cells margin_setup margin_hold: for each endpoint whose worst setup path at the slow
# corner has less than margin_setup of slack, the delay cells on that path (HB* masters, or buffers that
# hold repair named hold*) whose removal keeps every hold check through them above margin_hold, by their
# own delay at the slow corner, which is larger than at the fast one. Returns {name delay_ps slack_ps}.
# A cell on a port's own net stays: it is the port's buffer, which sign-off's electrical check wants at
# every port that switches; taken out, a port may drive logic directly (run 015's first layout left
# s_axis_tlast and s_axis_tdata[205] so).
proc hold_surplus_on_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]]} { return 1 }
  }
  return 0
}

proc hold_surplus_delay_cell {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[hold_surplus_on_port $inst]} { return 0 }
  if {[string match HB* $master]} { return 1 }
  if {[regexp {^(hold|trunk_hold)\d*$} $name] && [string match BUF* $master]} { return 1 }
  return 0
}

proc hold_surplus_cells {margin_setup margin_hold {scene slow}} {
  set block [ord::get_db_block]
  set chosen {}
  set used {}
  set paths [find_timing_paths -path_delay max -scene $scene -group_path_count 5000 \
               -endpoint_path_count 1 -slack_max $margin_setup]
  foreach path $paths {
    set previous_arrival ""
    set on_path {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst ne "NULL" && [hold_surplus_delay_cell $inst] && $previous_arrival ne ""} {
          lappend on_path [list [$inst getName] [expr {$arrival - $previous_arrival}] \
                             [get_property $pin slack_min]]
        }
      }
      set previous_arrival $arrival
    }
    if {![llength $on_path]} continue
    # the hold left on this path is bounded by the tightest pin among its delay cells; cells go
    # largest first while their delays fit in it
    set budget [expr {[tcl::mathfunc::min {*}[lmap item $on_path { lindex $item 2 }]] - $margin_hold}]
    foreach item $on_path {
      if {[dict exists $chosen [lindex $item 0]]} {
        set budget [expr {$budget - [lindex $item 1]}]
      }
    }
    foreach item [lsort -real -decreasing -index 1 $on_path] {
      lassign $item name delay slack
      if {[dict exists $chosen $name] || [dict exists $used $name]} continue
      if {$delay <= $budget} {
        dict set chosen $name [list $name $delay $slack]
        set budget [expr {$budget - $delay}]
      } else {
        dict set used $name 1
      }
    }
  }
  return [dict values $chosen]
}
