# functional patch by the layout tool's own command: registers, blocks and
# ports take the signals of the target netlist, cells that still serve stay
set eco_nets [update_netlist $::env(ECO_TARGET)]
puts "patch: $eco_nets nets have other pins"
