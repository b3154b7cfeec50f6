# Chip context floorplan: the block fixed at the centre of the die, a ring of rows around
# it for the port buffers, and each context port at its block pin's x or y on the die edge.

read_lef $::env(CONTEXT_TECH_LEF)
read_lef $::env(CONTEXT_CELL_LEF)
read_lef $::env(CONTEXT_BLOCK_LEF)
read_verilog $::env(CONTEXT_NETLIST)
link_design track_fitter_context

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fitter [$block findInst u_fitter]
set master [$fitter getMaster]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]

# Ring widths as derived in the floorplan document: 51 sites on the west and east, where the
# east edge's 66 result ports need five buffers a row, and four rows on the north and south.
# The rows keep 0.84 um from the north and south edges, so that the via stacks on their
# outer rails stay inside the die and the ports' Metal2 pins clear of the cells. They keep one
# site from the west and east edges, since the cells' wells reach 0.24 um past their outline.
set ring_x 24.48
set ring_y 22.26
set edge_margin 0.84
set side_margin 0.48
set die_width [expr {$block_width + 2 * $ring_x}]
set die_height [expr {$block_height + 2 * $ring_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $edge_margin [expr {$die_width - $side_margin}] \
    [expr {$die_height - $edge_margin}]] -site CoreSite
puts [format "floorplan: die %.2f x %.2f um, block %.2f x %.2f um, ring %.2f um west and east, %.2f um north and south" \
  $die_width $die_height $block_width $block_height $ring_x $ring_y]

# signal tracks on the cells' grid, as in the block, so that both sides' pins are on track
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# the block, unturned and fixed
place_inst -name u_fitter -location [list $ring_x $ring_y] -orientation R0
$fitter setPlacementStatus "FIRM"

# Rows stay 2 um beside and 3 um above and below the block, as the block keeps its own rows
# from its macros, so that no cell's n-well comes near the block's edge cells.
cut_rows -halo_width_x 2.0 -halo_width_y 3.0
set sites 0
foreach row [$block getRows] {
  incr sites [$row getSiteCount]
}
puts "floorplan: [llength [$block getRows]] rows, $sites sites in the ring"

# Each port goes on the die edge beside its block pin, on the same layer and track, and with
# the same pin size. The block pin is found through the port's buffer.
set left [expr {round($ring_x * $dbu)}]
set bottom [expr {round($ring_y * $dbu)}]
set right [expr {round(($ring_x + $block_width) * $dbu)}]
set top [expr {round(($ring_y + $block_height) * $dbu)}]
set die_right [expr {round($die_width * $dbu)}]
set die_top [expr {round($die_height * $dbu)}]
set placed {west 0 east 0 north 0 south 0}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set buffer [[lindex [$net getITerms] 0] getInst]
  set block_pin ""
  foreach iterm [$buffer getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || $other eq $net || [$other getSigType] ne "SIGNAL"} continue
    foreach candidate [$other getITerms] {
      if {[$candidate getInst] eq $fitter} {
        set block_pin $candidate
      }
    }
  }
  if {$block_pin eq ""} {
    error "floorplan: port [$bterm getName] reaches no block pin through its buffer"
  }
  set geometry [lindex [[lindex [[$block_pin getMTerm] getMPins] 0] getGeometry] 0]
  set layer [$geometry getTechLayer]
  set box [$block_pin getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  if {$x1 == $left} {
    set side west
    set x1 0
    set x2 $width
  } elseif {$x2 == $right} {
    set side east
    set x1 [expr {$die_right - $width}]
    set x2 $die_right
  } elseif {$y1 == $bottom} {
    set side south
    set y1 0
    set y2 $height
  } elseif {$y2 == $top} {
    set side north
    set y1 [expr {$die_top - $height}]
    set y2 $die_top
  } else {
    error "floorplan: block pin [$block_pin getName] is on no edge of the block"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
  dict incr placed $side
}
puts "floorplan: ports placed by edge: $placed"

write_db $::env(CONTEXT_OUT).odb
write_def $::env(CONTEXT_OUT).def
