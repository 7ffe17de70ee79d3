upf_version 2.1
set_design_top otx_top

create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

create_power_domain PD_AON -include_scope
set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS

create_power_domain PD_UPPER -elements {
  g_lane[2]
}
set_domain_supply_net PD_UPPER -primary_power_net VDD_SW -primary_ground_net VSS
