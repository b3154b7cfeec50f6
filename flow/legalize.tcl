# The pin channels' density limits and soft blockages steer global placement only. The
# legalizer takes any blockage as full, which would leave the capture registers and the
# buffers of the channels' nets no site, so they are lifted before detailed placement.
set block [ord::get_db_block]
set lifted 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 || [$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
puts "legalize: $lifted channel density limits and soft blockages lifted"

# The ports of the pass-through get their buffers after the regions are made, and the global
# placer keeps them outside the stage regions, so each bit's wire ran from the stage out to
# its buffer and back past the stage to the pin. Each buffer joins its stage's region here and
# is put at its pin, on the region's edge next to the pin, for the legalizer to settle.
set joined 0
foreach {stage pattern} {daq_stage1 daq_in* daq_stage2 daq_out*} {
  set group [$block findGroup $stage]
  if {$group eq "NULL"} {
    error "legalize: no region $stage"
  }
  set box [lindex [[$block findRegion $stage] getBoundaries] 0]
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
      set cell [$iterm getInst]
      if {![string match sg13g2_buf_* [[$cell getMaster] getName]] || [$cell getGroup] ne "NULL"} continue
      set width [[$cell getMaster] getWidth]
      set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
      if {$stage eq "daq_stage1"} {
        set y [$box yMin]
      } else {
        set y [expr {[$box yMax] - [[$cell getMaster] getHeight]}]
      }
      $group addInst $cell
      $cell setLocation $x $y
      incr joined
    }
  }
}
puts "legalize: $joined port buffers of the pass-through put at their pins in their stage regions"
