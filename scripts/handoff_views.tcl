read_db $::env(OTX_DB)
set out $::env(OTX_OUT)
set work $::env(OTX_WORK)
file mkdir $out $work

# taps, fill and decaps carry no logic, so the plain netlist leaves them out; the netlist with
# supplies keeps them, because each one sits on a supply of its domain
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
write_verilog -remove_cells $physical $out/otx_top.v
write_verilog -include_pwr_gnd $out/otx_top.pg.v

# abstract, which the LEF script gives its supply pins and obstructions
write_abstract_lef $work/otx_top.abstract.lef

# parasitics last: extraction drops the router's patches from the database in memory
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(OTX_RCX_RULES)
write_spef $work/otx_top.spef
puts "views: [llength [[ord::get_db_block] getInsts]] instances, [llength $physical] physical masters out of the plain netlist"
