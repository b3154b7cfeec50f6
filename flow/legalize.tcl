# The pin channels' density limits steer global placement only. The legalizer takes any
# blockage as full, which would leave the capture registers no site, so the limits are
# lifted before detailed placement.
set block [ord::get_db_block]
set lifted 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
puts "legalize: $lifted channel density limits lifted"
