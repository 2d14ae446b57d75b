upf_version 2.1

# supplies
create_supply_port VDD_SC -direction in
create_supply_port VSS -direction in
create_supply_net VDD_SC
create_supply_net VSS
connect_supply_net VDD_SC -ports VDD_SC
connect_supply_net VSS -ports VSS
create_supply_set SS_BANK -function {power VDD_SC} -function {ground VSS}

# domain
create_power_domain PD_BANK -include_scope -supply {primary SS_BANK}

# supply states
# VDD_SC is switched by the package regulator, so the bank has no switch of
# its own. Its outputs are clamped in the parent, on VDD.
add_power_state SS_BANK \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}
