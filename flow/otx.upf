upf_version 2.1
set_design_top otx_top

# supplies: VDD_SW is switched by the chip's power controller outside the block
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# always-on: dispatch, the lower lanes, merge, control, clamps, the region's clock gate
create_power_domain PD_AON -include_scope
set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS

# switched: the upper lanes (LANES / 2 and up, with LANES = 4) and the upper half's bus, request and
# chain stages
create_power_domain PD_UPPER -elements {
  g_lane[2]
  g_lane[3]
  g_half[1]
}
set_domain_supply_net PD_UPPER -primary_power_net VDD_SW -primary_ground_net VSS

# the kit has no isolation cells; the clamps (otx_clamp) on the always-on side of the region's
# edges stand in for them and are part of the netlist, so no isolation strategy is given
add_port_state VDD -state {ON 0.70}
add_port_state VDD_SW -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}
create_pst otx_states -supplies {VDD VDD_SW VSS}
add_pst_state all_on -pst otx_states -state {ON ON GND}
add_pst_state upper_off -pst otx_states -state {ON OFF GND}
