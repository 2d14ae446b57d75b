# supplies
# The bank's rail is VDD_SC, so that the top can tell the switched partition
# from its own VDD in the grid and in LVS.
set supply $::env(SUPPLY_NET)
add_global_connection -net $supply -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply -ground VSS

# core grid, pins on M6
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_PITCH) -offset 0.5
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# macros
# The SRAMs' supply pins are M4 bars across their width; the M5 straps of the
# core grid pass over them and drop vias where they cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
