# Keep-outs between the macros, found from their placed outlines. Where two macros stand
# back to back, the strip between them gets no cells: it is too narrow for useful logic and
# its rows would be cut off from the routing on both sides. A shared pin channel keeps room
# for the capture registers, but is held to half density so that its mouth stays routable.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The macro placer leaves soft blockages over every narrow space between macros, which the
# global placer treats as full. They are replaced by the keep-outs below.
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr soft
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set back_gaps 0
set channels 0
foreach upper $macros {
  set upper_box [$upper getBBox]
  foreach lower $macros {
    set lower_box [$lower getBBox]
    if {$upper eq $lower} continue
    set x0 [expr {max([$upper_box xMin], [$lower_box xMin])}]
    set x1 [expr {min([$upper_box xMax], [$lower_box xMax])}]
    set y0 [$lower_box yMax]
    set y1 [$upper_box yMin]
    set gap [expr {double($y1 - $y0) / $dbu}]
    if {$x1 <= $x0 || $gap <= 0 || $gap > 80} continue
    set region [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                     [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    if {$gap < 30} {
      create_blockage -region $region
      incr back_gaps
    } else {
      create_blockage -region $region -max_density 50
      incr channels
    }
  }
}
puts "keepouts: $soft soft blockages removed, $back_gaps back-to-back gaps blocked, $channels pin channels held to 50%"

# Beside the lower pair of the stack, the corridor carries the DAQ bus north and the pair's
# read data, which leaves the east mouth of its channel and turns south round the stack.
# Logic placed there added as many wires again and overflowed the global route, so the
# corridor keeps no cells from 100 um below the stack up to the top of that pair.
set core [$block getCoreArea]
set stack {}
foreach inst $macros {
  if {[[$inst getBBox] xMax] > ([$core xMin] + [$core xMax]) / 2} {
    lappend stack $inst
  }
}
set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $stack]
if {[llength $stack] != 4} {
  error "keepouts: the stack has [llength $stack] macros, expected 4"
}
set east [tcl::mathfunc::max {*}[lmap inst $stack { [$inst getBBox] xMax }]]
set corridor [list [expr {double($east) / $dbu + 2.0}] \
                   [expr {double([[[lindex $stack 0] getBBox] yMin]) / $dbu - 100.0}] \
                   [expr {double([$core xMax]) / $dbu}] \
                   [expr {double([[[lindex $stack 1] getBBox] yMax]) / $dbu}]]
create_blockage -region $corridor
puts "keepouts: corridor beside the lower stack pair blocked at $corridor"
