set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 710 "scan_en has no net"
}

# every flop of the kit in use has only QN, and so has every scan flop; a Q flop gets an inverter
# behind its scan twin so that its readers see the same value
set swapped 0
set inverted 0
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

  # until the chains are stitched each flop shifts its own output back in
  [$scan_inst findITerm SI] connect $stored
  incr swapped
}

puts "scan swap: $swapped flops swapped, $inverted given an inverter"
