# Tie cells of at most eight pins each
# Synthesis leaves one tie-high cell on the reset pins of all the registers without a reset
# and on the SRAMs' A_DLY pins, over 7,000 pins, and placement held them with a tree of over
# 1,100 buffers across the die. Each tie keeps eight pins here, taken in the order of their
# instance names, so that a tie serves bits of one register and is placed among them.
set block [ord::get_db_block]

set ties {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}

set added 0
foreach tie $ties {
  set output ""
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
    }
  }
  if {[llength $loads] <= 8} continue

  set loads [lsort -index 0 $loads]
  set port [[$output getMTerm] getName]
  for {set first 8} {$first < [llength $loads]} {incr first 8} {
    set name [$tie getName]_share_[expr {$first / 8}]
    set copy [odb::dbInst_create $block [$tie getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$copy findITerm $port] connect $net
    foreach item [lrange $loads $first [expr {$first + 7}]] {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $net
    }
    incr added
  }
}
global_connect
puts "ties: $added tie cells added so that each drives at most eight pins"
