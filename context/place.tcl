# Chip context placement: each port buffer halfway between its port and its block pin, then
# legalized into the ring's rows.

read_lef $::env(CONTEXT_TECH_LEF)
read_lef $::env(CONTEXT_CELL_LEF)
read_lef $::env(CONTEXT_BLOCK_LEF)
read_db $::env(CONTEXT_IN).odb

set block [ord::get_db_block]
set fitter [$block findInst u_fitter]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set buffers 0
foreach inst [$block getInsts] {
  if {$inst eq $fitter} continue
  set port ""
  set block_pin ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach bterm [$net getBTerms] {
      set port [centre [$bterm getBBox]]
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $fitter} {
        set block_pin [centre [$other getBBox]]
      }
    }
  }
  if {$port eq "" || $block_pin eq ""} {
    error "place: [$inst getName] is not between a port and a block pin"
  }
  set master [$inst getMaster]
  set x [expr {([lindex $port 0] + [lindex $block_pin 0]) / 2 - [$master getWidth] / 2}]
  set y [expr {([lindex $port 1] + [lindex $block_pin 1]) / 2 - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr buffers
}
puts "place: $buffers port buffers set beside their pins"

detailed_placement
check_placement -verbose

# how far each buffer ended from its port's line to the block pin
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
  if {$inst eq $fitter} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach bterm [$net getBTerms] {
      set pin [$bterm getBBox]
      if {[$pin xMin] == 0 || [$pin xMax] == [[$block getDieArea] xMax]} {
        set offset [expr {max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax], 0)}]
      } else {
        set offset [expr {max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax], 0)}]
      }
      if {$offset > $worst} {
        set worst $offset
        set worst_name [$inst getName]
      }
    }
  }
}
puts [format "place: farthest buffer %.2f um along the edge from its port (%s)" \
  [expr {$worst / double([$block getDbUnitsPerMicron])}] $worst_name]

write_db $::env(CONTEXT_OUT).odb
write_def $::env(CONTEXT_OUT).def
