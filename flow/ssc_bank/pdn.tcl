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

# data macros
# The SRAMs' supply pins are M4 bars across their width; the M5 straps of the
# core grid pass over them and drop vias where they cross.
define_pdn_grid -name data -voltage_domains CORE -macro -cells {fakeram_256x64} -halo {2 2 2 2}
add_pdn_connect -grid data -layers {M4 M5}

# tag macros
# A tag macro is only 6 um tall, so the core grid reaches its bars through
# three M5 straps and one M6 strap a net, and its drop came to 7.4 mV against
# the 3.8 mV allowed. Its own M5 straps, five times as dense, share the
# current over more vias.
define_pdn_grid -name tag -voltage_domains CORE -macro -cells {fakeram7_64x28} -halo {2 2 2 2}
add_pdn_stripe -grid tag -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.27
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}
