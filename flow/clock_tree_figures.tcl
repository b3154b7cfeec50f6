# Clock tree of a saved layout (TREE_DB): cells by master, levels from the clock port to each
# register, and the registers behind a clock gate
read_db $::env(TREE_DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Walk back from each register's clock pin to a port; buffers, inverters and gates count as levels
set masters [dict create]
set depths [dict create]
set gated 0
set registers 0
set seen [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  incr registers
  set levels 0
  set behind_gate 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [[$driver getMaster] getName]
    if {![dict exists $seen [$driver getName]]} {
      dict set seen [$driver getName] 1
      dict incr masters $cell
    }
    incr levels
    if {[string match *lgcp* $cell]} {
      set behind_gate 1
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL"} break
  }
  dict incr depths $levels
  incr gated $behind_gate
}
puts "clock tree: registers $registers, behind a clock gate $gated ([format %.1f [expr {100.0 * $gated / $registers}]]%)"
puts "clock tree: cells between port and register, by master: $masters"
puts "clock tree: registers by levels of cells: [lsort -integer -stride 2 $depths]"
