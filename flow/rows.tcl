# Rows end 2 um from the sides of every macro, which keeps the macros' pin edges free for
# their wires, and 3 um above and below it: with 2 um the n-well of the first row came within
# 1.8 um of the macro's own n-well on another net (rule NW.b1).
cut_rows -halo_width_x 2.0 -halo_width_y 3.0

# No cell may stand under a hard placement blockage, so its rows go too. Their rails would
# only bring the via stacks down from the TopMetal1 straps, and those take more than half of
# the vertical tracks in the gcell column of each strap, in the corridor and beside the stack
# where the channels' wires run.
set block [ord::get_db_block]
set cut 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]
        || [$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [expr {([$area xMin] - [$box xMin]) / $step}]
    set right_start [expr {[$box xMin] + (([$area xMax] - [$box xMin] + $step - 1) / $step) * $step}]
    set right [expr {([$box xMax] - $right_start) / $step}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $left $step
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start [$box yMin] $orient HORIZONTAL $right $step
    }
    incr cut
  }
}
puts "rows: $cut rows cut under hard placement blockages"
