# Keep-outs between the macros, found from their placed outlines. Where two macros stand
# back to back, the strip between them gets no cells: it is too narrow for useful logic and
# its rows would be cut off from the routing on both sides. A shared pin channel of the
# column keeps room for the capture registers, but is held to half density so that its mouth
# stays routable. In a channel of the stack, global placement puts cells only in its capture
# strips.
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

# stack of the wide macros, south to north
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

# The read data, write data and masks of two 64-bit macros fill most of the tracks through a
# stack channel's mouths, so global placement puts no logic between the capture strips next to
# its macros' pins (24 um each, as in the capture regions). The blockage is soft, so that the
# buffers of the channel's own nets can still go there once it is lifted for legalization.
set capture_strip [expr {int(24.0 * $dbu)}]
set back_gaps 0
set channels 0
set stack_channels 0
foreach upper $macros {
  set upper_box [$upper getBBox]
  set lower ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $upper || [$other_box xMax] <= [$upper_box xMin]
        || [$other_box xMin] >= [$upper_box xMax] || [$other_box yMax] > [$upper_box yMin]} continue
    if {$lower eq "" || [$other_box yMax] > [[$lower getBBox] yMax]} {
      set lower $other
    }
  }
  if {$lower eq ""} continue
  set lower_box [$lower getBBox]
  set x0 [expr {max([$upper_box xMin], [$lower_box xMin])}]
  set x1 [expr {min([$upper_box xMax], [$lower_box xMax])}]
  set y0 [$lower_box yMax]
  set y1 [$upper_box yMin]
  if {$y1 <= $y0} continue
  set region [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                   [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  if {[$upper getOrient] eq "MX" && [$lower getOrient] eq "R0"} {
    create_blockage -region $region
    incr back_gaps
  } elseif {$upper in $stack && $lower in $stack} {
    create_blockage -soft -region [list [lindex $region 0] [expr {double($y0 + $capture_strip) / $dbu}] \
                                        [lindex $region 2] [expr {double($y1 - $capture_strip) / $dbu}]]
    incr stack_channels
  } else {
    # The mouth gets the same limit one gcell (7.2 um) past the column's edge, where the
    # wires of the macros' outermost pins turn into the channel.
    set mouth [expr {min([$core xMax], $x1 + int(7.2 * $dbu))}]
    create_blockage -region [lreplace $region 2 2 [expr {double($mouth) / $dbu}]] -max_density 50
    incr channels
  }
}
puts "keepouts: $soft soft blockages removed, $back_gaps back-to-back gaps blocked,\
  $channels column channels held to 50%, $stack_channels stack channels kept clear between their capture strips"

# Beside the lower pair of the stack, the corridor carries the DAQ bus north and the pair's
# read data, which leaves the east mouth of its channel and turns south round the stack.
# Logic placed there added as many wires again and overflowed the global route, so the
# corridor keeps no cells from 100 um below the stack up to the top of that pair.
set east [tcl::mathfunc::max {*}[lmap inst $stack { [$inst getBBox] xMax }]]
set corridor [list [expr {double($east) / $dbu + 2.0}] \
                   [expr {double([[[lindex $stack 0] getBBox] yMin]) / $dbu - 100.0}] \
                   [expr {double([$core xMax]) / $dbu}] \
                   [expr {double([[[lindex $stack 1] getBBox] yMax]) / $dbu}]]
create_blockage -region $corridor
puts "keepouts: corridor beside the lower stack pair blocked at $corridor"

# On the west side of that pair the wires of both channels turn south in the same way, so a
# strip as wide as the corridor and as tall keeps no cells either.
set west [tcl::mathfunc::min {*}[lmap inst $stack { [$inst getBBox] xMin }]]
set west_side [list [expr {double($west) / $dbu - ([lindex $corridor 2] - [lindex $corridor 0])}] \
                    [lindex $corridor 1] \
                    [expr {double($west) / $dbu}] [lindex $corridor 3]]
create_blockage -region $west_side
puts "keepouts: west side of the lower stack pair blocked at $west_side"
