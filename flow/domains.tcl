set block [ord::get_db_block]
set switched_group [$block findGroup VDD_SW]
set switched_net [$block findNet VDD_SW]

proc is_switched {inst} {
  set group [$inst getGroup]
  expr {$group ne "NULL" && [$group getName] eq "VDD_SW"}
}

# cells that the tools added since the floorplan carry no netlist mark
set added {}
foreach inst [$block getInsts] {
  if {[$inst getUserFlag1] || [$inst getGroup] ne "NULL"} continue
  if {[[$inst getMaster] isBlock] || [$inst isPhysicalOnly] || [[$inst getMaster] getType] ne "CORE"} continue
  lappend added $inst
}

# an added cell behind a switched driver is switched, or it would float with VDD_SW off; one that
# feeds switched cells alone goes with them; follow buffer chains until nothing changes
set joined 0
set changed 1
while {$changed} {
  set changed 0
  set remaining {}
  foreach inst $added {
    set behind 0
    set loads 0
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [is_switched [$driver getInst]]} {
          set behind 1
        }
      } elseif {[$iterm isOutputSignal]} {
        if {[llength [$net getBTerms]]} {
          incr outside
        }
        foreach load [$net getITerms] {
          if {$load eq $iterm || ![$load isInputSignal]} continue
          incr loads
          if {![is_switched [$load getInst]]} {
            incr outside
          }
        }
      }
    }
    if {$behind || ($loads && !$outside)} {
      $switched_group addInst $inst
      incr joined
      set changed 1
    } else {
      lappend remaining $inst
    }
  }
  set added $remaining
}

# every member of the region on VDD_SW
set connected 0
foreach inst [$switched_group getInsts] {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne $switched_net} {
      $iterm connect $switched_net
      incr connected
    }
  }
  $inst setDoNotTouch $kept
}
puts "domains: [llength $added] added cells stay always-on, $joined joined VDD_SW, $connected supply pins moved to VDD_SW"
