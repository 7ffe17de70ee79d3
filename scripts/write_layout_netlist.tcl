read_db $::env(OTX_DB)

# taps, fill and other cells without a signal pin carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $::env(OTX_NETLIST)]
write_verilog -remove_cells $physical $::env(OTX_NETLIST)
puts "layout netlist: [llength [[ord::get_db_block] getInsts]] instances, [llength $physical] physical masters left out"
