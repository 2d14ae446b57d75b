upf_version 2.1

# supplies
create_supply_port VDD -direction in
create_supply_port VDD_SC -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SC
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SC -ports VDD_SC
connect_supply_net VSS -ports VSS
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_BANK -function {power VDD_SC} -function {ground VSS}

# domains
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}
create_power_domain PD_BANK -elements {u_bank0 u_bank1 u_bank2 u_bank3} -supply {primary SS_BANK}

# supply states
# VDD_SC is switched off by the package regulator while the core sleeps.
# VDD stays on whenever the block is in use.
add_power_state SS_TOP \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}
add_power_state SS_BANK \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

# system states
add_power_state PD_TOP \
  -state RUN {-logic_expr {SS_TOP == ON && SS_BANK == ON}} \
  -state SLEEP {-logic_expr {SS_TOP == ON && SS_BANK == OFF}}

# clamped bank outputs, most significant first, in the order of the
# clamps' data_in
set clamped_ports {
  req_ready 1 rgn_done 1 rsp_valid 1 rsp_id 6 rsp_data 64 rsp_written 1 rsp_overflow 1
  miss_valid 1 miss_line 33 miss_id 1 wb_valid 1 wb_line 33 wb_data 256
  ctl_flushed 1 ctl_idle 1 ctl_spec 1 scan_out 2
}
set clamp_bits 0
foreach {port width} $clamped_ports {
  incr clamp_bits $width
}

# isolation
# Every bank output passes one AND gate of u_clamp_bank0..3, placed in the
# top on VDD, so each strategy names those gates and no cell is inserted.
# Each bank has its own copy of iso_n. The gates also open while scan_mode
# is high, which is never in functional use.
foreach bank {0 1 2 3} {
  set clamp_instances {}
  set bit [expr {$clamp_bits - 1}]
  foreach {port width} $clamped_ports {
    for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} {
      set pin [expr {$width > 1 ? "$port\[$index\]" : $port}]
      lappend clamp_instances [list u_clamp_bank$bank/g_bit\[$bit\]/u_and u_bank$bank/$pin]
      incr bit -1
    }
  }
  set_isolation iso_bank$bank -domain PD_BANK -elements [list u_bank$bank] -applies_to outputs \
    -isolation_supply SS_TOP -clamp_value 0 \
    -isolation_signal u_power/iso_n\[$bank\] -isolation_sense low \
    -location parent -instance $clamp_instances
}

# Both rails run at the same voltage.
set_level_shifter no_shift_bank -domain PD_BANK -applies_to both -no_shift
