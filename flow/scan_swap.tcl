set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
set scan_mode [$block findNet scan_mode]
if {$scan_enable eq "NULL" || $scan_mode eq "NULL"} {
  utl::error FLW 710 "scan_en or scan_mode has no net"
}

# flops that hold their value while shifting and stay off the chains. They keep running on their
# functional inputs otherwise, and those come from scanned flops (the reset synchronizer, the
# synchronized good, the command decode), so the region would be clamped or switched off mid-shift.
set held_flops {
  {^u_control\.u_power\.} "power state machine: state, clamp enable and region controls stay as they are while shifting"
  {^u_control\.u_sync_power_request\.} "pwr_sw_req synchronizer: the switch request stays as it is while shifting"
}

# every flop of the kit in use has only QN, and so has every scan flop; a Q flop gets an inverter
# behind its scan twin so that its readers see the same value
set swapped 0
set inverted 0
set held 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge negated drive vt]} continue
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 711 "[$inst getName] ([$master getName]) has no scan twin"
  }

  set name [$inst getName]
  set group [$inst getGroup]
  set origin [$inst getOrigin]
  set status [$inst getPlacementStatus]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm [expr {$negated eq "N" ? "QN" : "Q"}]] getNet]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setUserFlag1
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  $scan_inst setOrigin {*}$origin
  $scan_inst setPlacementStatus $status
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm SE] connect $scan_enable

  if {$negated eq "N"} {
    set stored $output
  } else {
    set stored [odb::dbNet_create $block ${name}_qn]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_inv]
    $inverter setUserFlag1
    if {$group ne "NULL"} {
      $group addInst $inverter
    }
    [$inverter findITerm A] connect $stored
    [$inverter findITerm Y] connect $output
    incr inverted
  }
  [$scan_inst findITerm QN] connect $stored

  # until the chains are stitched each flop shifts its own output back in; a held flop takes its
  # own true value instead and keeps it
  set reason ""
  foreach {pattern text} $held_flops {
    if {[regexp $pattern $name]} {
      set reason $text
    }
  }
  if {$reason eq ""} {
    [$scan_inst findITerm SI] connect $stored
  } else {
    if {$negated eq "N"} {
      set true_value [odb::dbNet_create $block ${name}_held]
      set hold_inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_hold]
      $hold_inverter setUserFlag1
      [$hold_inverter findITerm A] connect $stored
      [$hold_inverter findITerm Y] connect $true_value
    } else {
      set true_value $output
    }
    [$scan_inst findITerm SI] connect $true_value
    odb::dbStringProperty_create $scan_inst scan_held $reason
    incr held
  }
  incr swapped
}

# clock gates that synthesis inferred have their test enable tied low; they open in test mode as
# the instantiated ones do
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_mode} continue
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 712 "clock gate [$inst getName] has its test enable neither on scan_mode nor tied low"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $test_enable disconnect
  $test_enable connect $scan_mode
  $inst setDoNotTouch $kept
  lappend ties [$driver getInst]
  incr gates
}

# ties left without loads
set removed 0
foreach tie [lsort -unique $ties] {
  set net "NULL"
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}

puts "scan swap: $swapped flops swapped, $inverted given an inverter, $held held while shifting"
puts "scan swap: $gates inferred clock gates put on scan_mode, $removed tie cells removed"
