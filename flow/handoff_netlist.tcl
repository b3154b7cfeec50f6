# Verilog netlist of the routed block, for the hand-off
read_db $::env(HANDOFF_DB)

# Cells without a signal pin (fill) carry no function and are left out. The antenna diodes
# stay, since the layout, the SPEF and the chip's LVS all hold them.
set physical {}
set diodes {}
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    lappend diodes [$instance getName]
  }
  if {[$master getName] in $physical} continue
  set signals 0
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical [$master getName] }
}
puts "left out: $physical"
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

# The revision's own netlist from the flow, which leaves the diodes out, must hold exactly
# the other cells, or it and the database are of different layouts.
proc instances {file} {
  set netlist [open $file]
  set names [regexp -all -inline -line {^ \w+ \\?(\S+) +\(} [read $netlist]]
  close $netlist
  return [lsort [lmap {line name} $names {set name}]]
}
set written [instances $::env(HANDOFF_NETLIST)]
set flow [instances $::env(HANDOFF_FLOW_NETLIST)]
set expected [lsort [lmap name $written {if {$name in $diodes} continue; set name}]]
puts "instances: [llength $written] written, [llength $diodes] antenna diodes, [llength $flow] in the flow's netlist"
if {$expected ne $flow} {
  puts "Error: the flow's netlist $::env(HANDOFF_FLOW_NETLIST) and the database hold different cells"
  file delete $::env(HANDOFF_NETLIST)
  exit 1
}
