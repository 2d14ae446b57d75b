# Only the UPF commands that the project uses are defined, so that any other
# command stops the run instead of being skipped.

set upf [lindex $argv 0]

proc accept {args} {}
foreach command {upf_version create_supply_port create_supply_net connect_supply_net
                 create_supply_set create_power_domain add_power_state set_level_shifter} {
  interp alias {} $command {} accept
}

set strategies 0

proc set_isolation {name args} {
  global strategies
  array set option {-instance {} -clamp_value {} -isolation_signal {} -isolation_sense {} -location {} -domain {}}
  foreach {key value} $args {
    set option($key) $value
  }
  puts "isolation $name domain $option(-domain) signal $option(-isolation_signal) sense $option(-isolation_sense) clamp $option(-clamp_value) location $option(-location)"
  foreach pair $option(-instance) {
    lassign $pair instance port
    puts "clamp $instance $port"
  }
  incr strategies
}

source $upf

if {$strategies == 0} {
  puts stderr "$upf has no isolation strategy"
  exit 1
}
