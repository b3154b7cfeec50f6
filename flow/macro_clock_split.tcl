# The macros are clocked from a branch of their own, about 1.0 ns ahead of the register
# leaves, which the tree builder cannot express as a sink offset. Their clock pins leave the
# core clock here, so that the tree covers the registers and clock gates alone, and the
# clock tree hook hangs them on the branch afterwards.
set block [ord::get_db_block]
set core_clock [[$block findBTerm clk] getNet]

set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "macro clock: [$inst getName] has no connected A_CLK"
  }
  lappend ::macro_clock_pins $pin
  $pin disconnect
}
if {[llength $::macro_clock_pins] != 16} {
  error "macro clock: found [llength $::macro_clock_pins] macros, expected 16"
}
puts "macro clock: [llength $::macro_clock_pins] macro clock pins taken off [$core_clock getName]"
