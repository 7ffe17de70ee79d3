set block [ord::get_db_block]
set db [ord::get_db]

# registers on port paths must be clocked close to the mean arrival, because the port budgets
# count from the register nearest it. With the region off (upper_off) the mean counts the
# always-on registers alone, so each mode has its own. A register earlier than the later mean by
# more than the tolerance gets a delay buffer on its clock pin, or on its clock gate's where the
# gate clocks nothing else; one later than the earlier mean by more than the window is reported.
set tolerance [expr {[info exists ::port_clock_tolerance] ? $::port_clock_tolerance : 10.0}]
set window [expr {[info exists ::port_clock_window] ? $::port_clock_window : 30.0}]
set clock_rounds [expr {[info exists ::port_clock_rounds] ? $::port_clock_rounds : 6}]
set refresh [expr {[info exists ::port_clock_refresh] ? $::port_clock_refresh : {estimate_parasitics -placement}}]
set insert [expr {[info exists ::port_clock_insert] ? $::port_clock_insert : 1}]
set delay_cell BUFx2_ASAP7_75t_L

proc is_register {master} {
  expr {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]}
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return ""
}

# walk the logic from each data port to the registers that launch or capture it
set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(clk|hclk|scan_en|scan_mode)$} $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]] || $depth > 40} continue
    dict set seen [$net getName] 1
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_register $master]} {
          dict set port_registers [string map {\\ {}} [$inst getName]] 1
        } elseif {![$master isBlock] && ![$master isSequential]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend pending [list [$out getNet] [expr {$depth + 1}]]
            }
          }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[is_register $master]} {
        dict set port_registers [string map {\\ {}} [$inst getName]] 1
      } elseif {![$master isBlock] && ![$master isSequential]} {
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] ni {POWER GROUND}} {
            lappend pending [list [$in getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
}
puts "port clocks: [dict size $port_registers] registers on port paths"

# the timer's names carry no escapes
set odb_names {}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {[dict exists $port_registers $plain]} {
    dict set odb_names $plain [$inst getName]
  }
}

# the clock gate that feeds a register through buffers alone, if that gate feeds nothing but port
# registers
proc feeding_gate {pin port_registers} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      break
    }
    if {![regexp {^(BUF|INV)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  if {$net eq "NULL"} { return "" }
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {![dict exists $port_registers [string map {\\ {}} [$load getName]]]} {
        return ""
      }
    }
  }
  return $inst
}

# members of the switched region, whose registers are unclocked in upper_off
set switched {}
set switched_group [$block findGroup VDD_SW]
if {$switched_group ne "NULL"} {
  foreach inst [$switched_group getInsts] {
    dict set switched [string map {\\ {}} [$inst getName]] 1
  }
}

set inserted 0
set ::port_clock_touched {}
for {set clock_round 0} {$clock_round < $clock_rounds} {incr clock_round} {
  eval $refresh
  set early {}
  set late {}
  set worst 0.0
  set timed {}
  foreach clock {clk hclk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set always_on {}
      dict for {pin latency} $pins {
        if {![dict exists $switched [get_name [$pin instance]]]} {
          dict set always_on $pin $latency
        }
      }
      set means [list [::clock_arrival::mean $pins]]
      if {[dict size $always_on]} {
        lappend means [::clock_arrival::mean $always_on]
      }
      set mean [tcl::mathfunc::max {*}$means]
      set first [tcl::mathfunc::min {*}$means]
      puts "port clocks: $clock at $corner, mean [format %.1f [lindex $means 0]] ps, [format %.1f $first] to [format %.1f $mean] ps over both modes"
      dict for {pin latency} $pins {
        set inst_name [get_name [$pin instance]]
        if {![dict exists $port_registers $inst_name]} continue
        dict set timed $inst_name 1
        set gap [expr {$latency - $mean}]
        if {abs($gap) > abs($worst)} {
          set worst $gap
        }
        if {$gap < -$tolerance} {
          dict set early $inst_name 1
        } elseif {$latency - $first > $window} {
          dict set late $inst_name 1
        }
      }
    }
  }
  puts "port clocks: round $clock_round, [dict size $timed] timed, worst [format %.1f $worst] ps from the mean,\
    [dict size $early] early, [dict size $late] late"
  if {!$insert || (![dict size $early] && ![dict size $late])} break

  # early: one delay buffer a round in front of each gate or group of clock pins on one net
  set groups {}
  set gates {}
  foreach name [dict keys $early] {
    set inst [$block findInst [dict get $odb_names $name]]
    set pin [clock_pin $inst]
    set gate [feeding_gate $pin $port_registers]
    if {$gate ne ""} {
      dict set gates [$gate getName] $gate
    } else {
      dict lappend groups [[$pin getNet] getName] $pin
    }
  }
  foreach gate [dict values $gates] {
    set pin [$gate findITerm CLK]
    dict lappend groups [[$pin getNet] getName] $pin
  }
  dict for {net pins} $groups {
    set names [lmap pin $pins { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
    set kept [lmap pin $pins { [$pin getInst] isDoNotTouch }]
    foreach pin $pins {
      [$pin getInst] setDoNotTouch 0
    }
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $names] -load_pins_on_diff_nets \
      -buffer_name port_clock_delay -net_name port_clock_delay]
    lappend ::port_clock_touched $buffer
    foreach pin $pins flag $kept {
      [$pin getInst] setDoNotTouch $flag
    }
    incr inserted
  }

}
puts "port clocks: $inserted delay buffers"
if {[dict size $late]} {
  utl::warn FLW 760 "[dict size $late] port registers clocked more than $window ps after the earlier mean"
}
