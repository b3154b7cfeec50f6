# Capture cells at their macro pins, then the spare cells, once the logic has its global places
set block [ord::get_db_block]

# The placer starts every cell of a region at its middle, and in a strip as long and thin as
# a capture region it can leave the bits in any order along it. Read data then ran up to
# 500 um along a channel to its capture flop and back. Each bit's flop, and the cells between
# it and its data pin, are moved to the pin's x here, ahead of the scan chains and the
# legalizer. A cell that also drives other bits, such as a buffer of the strobe, stays.
proc cells_behind {flop macro} {
  set cells [list $flop]
  set front [list [$flop findITerm D]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach input $front {
      set net [$input getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        set cell [$driver getInst]
        if {![$driver isOutputSignal] || $cell eq $macro || [[$cell getMaster] isBlock]
            || [regexp {^sg13g2_(s?df|dl|tie)} [[$cell getMaster] getName]]} continue
        set shared 0
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [$load getInst] ni $cells} {
            set shared 1
          }
        }
        if {$shared} continue
        lappend cells $cell
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal]} {
            lappend next $iterm
          }
        }
      }
    }
    set front $next
  }
  return $cells
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.read_data(?:_q)?\\?\[(\d+)\\?\]} [$inst getName] -> wrapper bit]} {
    dict lappend flops $wrapper [list $bit $inst]
  }
}

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set wrapper [regsub {\.u_macro$} [$macro getName] ""]
  set strip [lindex [[$block findRegion capture_[regsub -all {\.} $wrapper _]] getBoundaries] 0]
  if {![dict exists $flops $wrapper]} {
    error "capture places: no capture flop for [$macro getName]"
  }
  foreach item [dict get $flops $wrapper] {
    lassign $item bit flop
    set pin [$macro findITerm "A_DOUT\[$bit\]"]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "capture places: [$macro getName] has no connected A_DOUT\[$bit\]"
    }
    set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    set cells [cells_behind $flop $macro]
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm getInst] ne $macro} {
        lappend cells [$iterm getInst]
      }
    }
    foreach cell [lsort -unique $cells] {
      set width [[$cell getMaster] getWidth]
      set x [expr {min(max($pin_x - $width / 2, [$strip xMin]), [$strip xMax] - $width)}]
      $cell setLocation $x [lindex [$cell getLocation] 1]
      incr moved
    }
  }
}
puts "capture places: $moved cells moved to the x of their macro's data pins"

# Registers that a revision's settings name in PLACE_AT_LOADS (by the name before the bit index)
# go to the middle of the cells that they drive. Global placement weighs a register's one input
# wire as much as its wide fan-out, and left the derivative's projection register hundreds of
# um from both evaluators' multipliers; buffering then put a weak buffer at the register and a
# long wire behind it. The input side has the slack for the longer wire. The base names none.
if {[info exists ::env(PLACE_AT_LOADS)] && [llength $::env(PLACE_AT_LOADS)]} {
  set at_loads 0
  set ties_added 0
  foreach inst [$block getInsts] {
    if {![regexp {^(.*?)\\?\[\d+\\?\]} [$inst getName] -> register]
        || $register ni $::env(PLACE_AT_LOADS)
        || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $inst} continue
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      error "places at loads: [$inst getName] drives no cell"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    incr at_loads
    # A tie that the register shares with others (floorplan hook, eight pins a tie) would now
    # span the registers' new places, so the register gets a tie of its own beside it, and the
    # last register on a tie takes that tie along.
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set tied [$input getNet]
      set tie ""
      foreach driver [$tied getITerms] {
        if {[$driver isOutputSignal] && [regexp {^sg13g2_tie(hi|lo)$} [[[$driver getInst] getMaster] getName]]} {
          set tie $driver
        }
      }
      if {$tie eq ""} continue
      if {[llength [$tied getITerms]] <= 2} {
        [$tie getInst] setLocation $x $y
        continue
      }
      set name tie_at_loads_$ties_added
      set copy [odb::dbInst_create $block [[$tie getInst] getMaster] $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$copy findITerm [[$tie getMTerm] getName]] connect $net
      $input disconnect
      $input connect $net
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr ties_added
    }
  }
  if {!$at_loads} {
    error "places at loads: no register of $::env(PLACE_AT_LOADS) found"
  }
  global_connect
  puts "places at loads: $at_loads registers of $::env(PLACE_AT_LOADS) moved to their loads,\
    $ties_added tie cells added beside them"
}

# Registers that a revision's settings name in BUFFER_AT_LOADS (by the name before the bit
# index) get a buffer at each far group of their loads. The derivative's coefficient address
# drives two muxes beside the north and two beside the south hit-writer SRAMs, 940 um apart,
# and one wire to all four ran along the crowded channel east of the west SRAM column. Loads
# are found behind buffers, grouped where they lie more than GROUP_GAP apart in y, and a group
# over FAR_LOADS from its driver gets a buffer of its own at its middle, kept from repair.
if {[info exists ::env(BUFFER_AT_LOADS)] && [llength $::env(BUFFER_AT_LOADS)]} {
  set dbu [$block getDbUnitsPerMicron]
  set group_gap [expr {300 * $dbu}]
  set far_loads [expr {300 * $dbu}]
  set load_buffer [[ord::get_db] findMaster sg13g2_buf_4]
  set added 0
  foreach inst [$block getInsts] {
    if {![regexp {^(.*?)\\?\[\d+\\?\]} [$inst getName] -> register]
        || $register ni $::env(BUFFER_AT_LOADS)
        || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set nets [list [[$inst findITerm Q] getNet]]
    set loads {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
        set load [$iterm getInst]
        if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
          lappend nets [[$load findITerm X] getNet]
        } else {
          lassign [$load getLocation] x y
          lappend loads [list $iterm $net $x $y]
        }
      }
    }
    set groups {}
    set group {}
    foreach load [lsort -integer -index 3 $loads] {
      if {[llength $group] && [lindex $load 3] - [lindex $group end 3] > $group_gap} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    if {[llength $group]} {
      lappend groups $group
    }
    foreach group $groups {
      foreach net [lsort -unique [lmap load $group {lindex $load 1}]] {
        set pins [lsearch -all -inline -index 1 $group $net]
        set x [expr {round([tcl::mathop::+ {*}[lmap load $pins {lindex $load 2}]] / double([llength $pins]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $pins {lindex $load 3}]] / double([llength $pins]))}]
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        lassign [$driver getLocation] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_loads} continue
        set name load_group_$added
        insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name $name -net_name ${name}_net \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -load_pins [lmap load $pins {get_pins [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]}]
        foreach iterm [[[lindex $pins 0 0] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
          }
        }
        incr added
      }
    }
  }
  if {!$added} {
    error "buffers at loads: no far group of $::env(BUFFER_AT_LOADS) found"
  }
  puts "buffers at loads: $added buffers for far groups of $::env(BUFFER_AT_LOADS)"
}

source [file join [file dirname [info script]] spares.tcl]
