# The resynthesized bank with the scan flops and chains of the start layout,
# so that the patch changes only what the RTL changed. Registers that the
# start lacks stay off the chains here and are stitched once placed.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach liberty $::env(ECO_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(ECO_NETLIST)
link_design ssc_bank

set ::env(SCAN_ENABLE) scan_en
source $::env(ECO_FLOW_DIR)/../../common/scan_swap.tcl

set block [ord::get_db_block]

# chains of the start, in order
set chains [dict create]
set chain -1
set source [open $::env(ECO_CHAINS)]
while {[gets $source line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set chains $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $chain $name
  } elseif {[string trim $line] ne ""} {
    error "target: unread line in $::env(ECO_CHAINS): $line"
  }
}
close $source
if {![dict size $chains]} {
  error "target: no chain in $::env(ECO_CHAINS)"
}

# stitch
set chained [dict create]
dict for {chain members} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "target: register $name of chain $chain is not in the new netlist"
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}__scan_q"]
      [$inst findITerm QN] connect $previous
    }
    dict set chained $name 1
  }

  # scan out in place of the netlist's tie
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {![llength [$old getITerms]]} {
      odb::dbNet_destroy $old
    } elseif {[$old getName] eq [$port getName]} {
      $old rename "scan_out_tie_$chain"
    }
  }
  set out [odb::dbNet_create $block "scan_out_chain_$chain"]
  $port connect $out
  set last [$block findInst [lindex $members end]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_target_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out
  puts "target: chain $chain holds [llength $members] registers of the start"
}

# registers new to the layout
set unchained {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
puts "target: [llength $unchained] new registers to stitch once placed: $unchained"

write_verilog $::env(ECO_TARGET)
