# Placement regions for registers whose place the floorplan fixes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc add_region {block name members x0 y0 x1 y1} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

proc pin_span {block pattern} {
  set low {}
  set high {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [$bterm getBBox]
    if {$low eq "" || [$box xMin] < $low} { set low [$box xMin] }
    if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
  }
  if {$low eq ""} {
    error "daq stages: no port matches $pattern"
  }
  return [list $low $high]
}

# The pass-through's first stage sits at the south edge under daq_in and its second at the
# north edge under daq_out. Each stage gets a region across the pins' span, tall enough for
# its flops at 60% density.
foreach {stage registers pattern edge} {stage1 stage1_q daq_in* south stage2 daq_out daq_out* north} {
  lassign [pin_span $block $pattern] x0 x1
  set x0 [expr {max($x0 - 2 * $dbu, [$core xMin])}]
  set x1 [expr {min($x1 + 2 * $dbu, [$core xMax])}]

  set members {}
  set width 0
  foreach inst [$block getInsts] {
    if {[string match "u_daq.${registers}*" [$inst getName]]
        && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend members $inst
      incr width [[$inst getMaster] getWidth]
    }
  }
  if {[llength $members] == 0} {
    error "daq stages: no flop of u_daq.$stage"
  }
  set rows [expr {int(ceil(double($width) / (0.6 * ($x1 - $x0))))}]
  set height [expr {$rows * $row_height}]
  if {$edge eq "south"} {
    set y0 [$core yMin]
    set y1 [expr {$y0 + $height}]
  } else {
    set y1 [$core yMax]
    set y0 [expr {$y1 - $height}]
  }

  add_region $block daq_$stage $members $x0 $y0 $x1 $y1
  puts [format "daq stages: %d flops of %s in %.2f %.2f %.2f %.2f" [llength $members] \
    $stage [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# Read data leaves a macro 5.5 ns after the clock and must be captured in the same cycle, so
# each wrapper's capture flops are kept in the half of the pin channel next to their macro's
# pins (its lower edge for R0, its upper edge when mirrored).
set half_channel [expr {int(24.0 * $dbu)}]
set halo [expr {int(2.0 * $dbu)}]
set captured 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set wrapper [regsub {\.u_macro$} [$macro getName] ""]
  set flops {}
  foreach inst [$block getInsts] {
    if {([string match "${wrapper}.read_data*" [$inst getName]]
         || [string match "${wrapper}.read_strobe_q*" [$inst getName]])
        && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "capture regions: no capture flop for [$macro getName]"
  }

  # the flops' load-enable gates too: the logic in front of each data pin, up to three cells
  # deep, and every cell that reads the macro's outputs
  set members $flops
  set front {}
  foreach flop $flops {
    lappend front [$flop findITerm D]
  }
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach input $front {
      set net [$input getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        set cell [$driver getInst]
        if {![$driver isOutputSignal] || [[$cell getMaster] isBlock]
            || [regexp {^sg13g2_(s?df|dl|tie|slgcp)} [[$cell getMaster] getName]]} continue
        lappend members $cell
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal]} {
            lappend next $iterm
          }
        }
      }
    }
    set front $next
  }
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        lappend members [$load getInst]
      }
    }
  }
  set members [lsort -unique $members]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set y1 [expr {[$box yMin] - $halo}]
    set y0 [expr {max([$box yMin] - $half_channel, [$core yMin])}]
  } else {
    set y0 [expr {[$box yMax] + $halo}]
    set y1 [expr {min([$box yMax] + $half_channel, [$core yMax])}]
  }
  add_region $block capture_[regsub -all {\.} $wrapper _] $members \
    [expr {[$box xMin] + $halo}] $y0 [expr {[$box xMax] - $halo}] $y1
  incr captured [llength $flops]
}
puts "capture regions: $captured flops and their load-enable gates next to their macros"

# The candidate lanes get no region. The placer keeps every cell that is not a member out of
# a region, so a strip for a lane's registers pushed the lane's logic out beyond its edges and
# the hit writers out past it, and their wires crossed it.

# A tie cell whose pins all lie in one region joins it, since the placer would keep it outside
# and its wires would cross the region's edge.
set ties 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} continue
  set groups {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      set group [[$load getInst] getGroup]
      lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
    [$block findGroup [lindex $groups 0]] addInst $inst
    incr ties
  }
}
puts "regions: $ties tie cells joined the region of their pins"
