# Chip context supply: TopMetal2 straps east to west across the whole die, joined by TopVia2
# arrays to every block stripe of their own net and fed at their west and east ends, with
# Metal1 rails in the ring's rows and TopMetal1 stripes that bring the straps down to them.

read_lef $::env(CONTEXT_TECH_LEF)
read_lef $::env(CONTEXT_CELL_LEF)
read_lef $::env(CONTEXT_BLOCK_LEF)
read_db $::env(CONTEXT_IN).odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set fitter [$block findInst u_fitter]
set ring_x [expr {[[$fitter getBBox] xMin] / double($dbu)}]
set ring_y [expr {[[$fitter getBBox] yMin] / double($dbu)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps: width and pitch derived in the floorplan document. The first pair lies over the
# south ring's rows and the last over the north ring's, so the pitch divides the distance
# between the first full-width rows of the two bands into 21 steps. Straps of 5 um stay under
# the wide-metal spacing rule. The offset is the first strap's centre above the core's edge.
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set north_rows [expr {[$core yMax] / double($dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {[$box yMin] / double($dbu)}]
  if {[$box xMin] == [$core xMin] && [$box xMax] == [$core xMax] && $y > $ring_y && $y < $north_rows} {
    set north_rows $y
  }
}
set strap_width 5.0
set strap_spacing 3.0
set strap_offset 4.56
set strap_pitch [expr {round(($north_rows - $core_bottom) * 100.0 / 21) / 100.0}]
if {abs($strap_pitch * 21 - ($north_rows - $core_bottom)) > 0.001} {
  error "supply: the strap pitch [format %.4f [expr {($north_rows - $core_bottom) / 21}]] is off the 0.01 um grid"
}

# Ring stripes: a pair in the west ring and, 16 pitches on, the same pair in the east ring.
# They are left untrimmed, so that they reach the rails next to the block.
set stripe_width 2.0
set stripe_spacing 4.0
set stripe_offset 8.0
set stripe_pitch [expr {round(($die_width - $ring_x) * 100.0 / 16) / 100.0}]
if {abs($stripe_pitch * 16 - ($die_width - $ring_x)) > 0.001} {
  error "supply: the ring stripe pitch [format %.4f [expr {($die_width - $ring_x) / 16}]] is off the 0.01 um grid"
}
puts [format "supply: straps %.2f um wide at a pitch of %.2f um, ring stripes %.2f um wide at a pitch of %.2f um" \
  $strap_width $strap_pitch $stripe_width $stripe_pitch]

define_pdn_grid -name context_grid -voltage_domains CORE
add_pdn_stripe -grid context_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid context_grid -layer TopMetal1 -width $stripe_width -spacing $stripe_spacing \
  -pitch $stripe_pitch -offset $stripe_offset -extend_to_boundary
add_pdn_stripe -grid context_grid -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid context_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid context_grid -layers {TopMetal1 TopMetal2}

# The block's TopMetal1 stripes are its supply pins. Its grid keeps no margin above and below
# the block, so that the ring's stripes reach the rails of the rows next to it; they still keep
# the spacing rule to the ends of the block's stripes.
define_pdn_grid -name block_grid -macro -instances u_fitter -voltage_domains CORE -halo {2.0 0.0}
add_pdn_connect -grid block_grid -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins -skip_trim

# The context's supply pins are the straps' two ends, where a chip's core ring would feed
# them, so that the drop along the straps is counted.
set pin_length $strap_width
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} continue
      foreach x1 [list [$die xMin] [expr {[$die xMax] - round($pin_length * $dbu)}]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$box getTechLayer] $x1 [$box yMin] \
          [expr {$x1 + round($pin_length * $dbu)}] [$box yMax]
        $pin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  puts "supply: $name has [expr {$ends / 2}] straps, fed at $ends ends"
}

write_db $::env(CONTEXT_OUT).odb
write_def $::env(CONTEXT_OUT).def
