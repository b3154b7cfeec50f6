# Setup repair on the placed netlist, so that the placement is judged with its buffering
# and sizing done rather than with the rough trees that design repair leaves.
estimate_parasitics -placement

# The port buffers are held as design repair sized them. Timing repair with its margin
# removes buffers, here and after the clock tree and global route, and took those of three
# AHB inputs of the derivative, whose ports then met logic directly.
set block [ord::get_db_block]
set port_buffers 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set cell [[lindex [$net getITerms] 0] getInst]
  if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
    $cell setDoNotTouch 1
    incr port_buffers
  }
}
puts "repair: $port_buffers port buffers held"

repair_timing_helper -setup
