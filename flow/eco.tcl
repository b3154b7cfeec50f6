# Change order on the routed base database: the drift-distance cut
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/6_0_eco.rpt w]

proc note {text} {
  puts "eco: $text"
  puts $::report $text
}

# Worst slack at the endpoints that the change reaches, at the slow corner for setup and the
# fast one for hold
set endpoints {u_pipeline.u_lane*.hit_q1*/D u_regs.response_data*/D spare_regs_flop_*/D}
proc endpoint_slack {when} {
  foreach pattern $::endpoints {
    set pins [get_pins -hierarchical $pattern]
    foreach delay {max min} scene {slow fast} {
      sta::redirect_string_begin
      report_checks -to $pins -path_delay $delay -scenes $scene -format end -digits 3
      set text [sta::redirect_string_end]
      set worst {}
      foreach {- value} [regexp -all -inline -line {\s([-0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "" || $value < $worst} {
          set worst $value
        }
      }
      note "$when: $pattern, [expr {$delay eq "max" ? "setup" : "hold"}] at $scene: $worst ns"
    }
  }
}

# the base at its own extraction
set base_spef [file rootname $::env(ECO_BASE_DB)].spef
if {[file exists $base_spef]} {
  read_spef $base_spef
  endpoint_slack base
}

global_route -start_incremental

# Cells of the base, with the placement status and dont_touch that each had, so that they can
# be held still during repair and placement and given back afterwards.
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch] \
    [[$inst getMaster] getName] [$inst getLocation]]
}

set base_nets {}
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
}

# Registers by name, the netlist's escapes taken out. A register is found by its name in the
# RTL or, where it drives a port of its module, by that port's name, which synthesis may give it.
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set flops [string map {\\ {}} [$inst getName]] $inst
  }
}

proc flop {pattern} {
  set found {}
  dict for {name inst} $::flops {
    if {[regexp "^${pattern}(\\$.*)?\$" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  return [expr {[llength [$net getITerms]] - ([driver_of $net] ne "" ? 1 : 0)}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc middle {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Every net that gains or loses a pin is touched, and only those are routed again.
set touched {}
proc connect {inst pin net} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  $inst setDoNotTouch $held
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  dict set ::touched $name 1
  return $net
}

# Spare gates by area. A gate of the right kind within reach of its target is taken; only
# where none is left does a new cell go in.
set spare_reach [expr {150 * $dbu}]
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(regs|lane\d)_gate_} [$inst getName] -> area] &&
      ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    dict lappend spares $area $inst
  }
}
set used_spares {}
set new_cells {}

proc gate {area master name target} {
  set best ""
  set best_distance $::spare_reach
  foreach inst [dict get $::spares $area] {
    if {[[$inst getMaster] getName] ne $master || [dict exists $::used_spares $inst]} continue
    set gap [distance [center $inst] $target]
    if {$gap <= $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best ne ""} {
    dict set ::used_spares $best $name
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
    }
    $best setDoNotTouch 1
    return $best
  }
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  $inst setLocation {*}$target
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}


# A gate on its inputs, with a new net on its output. Nets are named apart from the cells,
# which a Verilog netlist cannot hold under one name.
proc build {area master name target inputs {output Y}} {
  set cell [gate $area $master eco_$name $target]
  foreach {pin net} $inputs {
    connect $cell $pin $net
  }
  set net [new_net $name]
  connect $cell $output $net
  return $net
}

proc drive_pin {inst pin name} {
  set net [new_net $name]
  connect $inst $pin $net
  return $net
}

proc pairs {pins nets} {
  set result {}
  foreach pin $pins net $nets {
    lappend result $pin $net
  }
  return $result
}

proc quote {text} {
  return [string map {. \\. [ \\[ ] \\] $ \\$} $text]
}

# register file sources
set state_flop [flop {u_regs\.state_q\[0\]}]
set state [list [pin_net $state_flop Q] [pin_net [flop {u_regs\.state_q\[1\]}] Q]]
set request_sync [pin_net [flop {u_regs\.u_sync_request\.(sync_q|q)}] Q]
set core_ready [pin_net [flop {u_regs\.core_ready(_q)?}] Q]
set write [pin_net [flop {u_ahb\.(write_q|request_write)}] Q]
set address {}
for {set bit 0} {$bit < 14} {incr bit} {
  lappend address [pin_net [flop "u_ahb\\.(address_q|request_address)\\\[$bit\\\]"] Q]
}
set decode_target [middle [list [center $state_flop] \
  [center [flop {u_ahb\.(address_q|request_address)\[0\]}]]]]

# Register index 6 (address 14'h0006) while an access starts: state IDLE (2'b00), request
# seen and core ready. Two copies of the select keep the fanout within eight.
set zeros [lmap bit {0 3 4 5 6 7 8 9 10 11 12 13} {lindex $address $bit}]
set idle [build regs sg13g2_nor2_1 drift_idle $decode_target [pairs {A B} $state]]
set low {}
foreach part {0 1 2} {
  lappend low [build regs sg13g2_nor4_1 drift_address_low_$part $decode_target \
    [pairs {A B C D} [lrange $zeros [expr {4 * $part}] [expr {4 * $part + 3}]]]]
}
set not_low [build regs sg13g2_nand4_1 drift_not_low $decode_target \
  [pairs {A B C D} [concat $low [list $idle]]]]
set not_high [build regs sg13g2_nand4_1 drift_not_high $decode_target \
  [pairs {A B C D} [list [lindex $address 1] [lindex $address 2] $request_sync $core_ready]]]
set write_select [build regs sg13g2_nor2_1 drift_write_select $decode_target [list A $not_low B $not_high]]
set read_select [build regs sg13g2_nor2_1 drift_read_select $decode_target [list A $not_low B $not_high]]
set write_enable [build regs sg13g2_and2_1 drift_write $decode_target [list A $write_select B $write] X]

# The core reset, as the register file's flops see it: the nets that reach their RESET_B pins
# from one logic driver, and the nets of the same polarity between. Flops without a reset have
# RESET_B on a tie cell, and timing repair has buffered some of those ties too, so each path is
# followed back to its root and the tied ones are left out.
set reset_nets {}
set reset_roots {}
foreach inst [dict values $flops] {
  if {![string match u_regs.* [$inst getName]]} continue
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} continue
  set path {}
  set inverted 0
  set driver [driver_of $net]
  while {$driver ne ""} {
    if {!$inverted} {
      lappend path $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
    set driver [driver_of $net]
  }
  if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  dict set reset_roots [[$driver getInst] getName] 1
  foreach net $path {
    dict set reset_nets [$net getName] $net
  }
}
if {[dict size $reset_roots] != 1} {
  error "eco: the register file's flops have [dict size $reset_roots] reset roots, one expected"
}
note "core reset: [dict size $reset_nets] nets from [dict keys $reset_roots]"

# The register bits take the register file's spare flops in name order. Clock, scan enable,
# scan data and Q stay as they are, so the tree and the chains do not change. SET_B goes to the
# nearest net of the core reset with room for a load, since the cut resets to all ones.
set cut_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_regs_flop_} [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_sdfbbp_1"} {
    lappend cut_flops $inst
  }
}
set cut_flops [lmap name [lsort -dictionary [lmap inst $cut_flops {$inst getName}]] {$block findInst $name}]
if {[llength $cut_flops] < 8} {
  error "eco: [llength $cut_flops] spare flops in the register file, 8 needed"
}
set cut_flops [lrange $cut_flops 0 7]
set cut_nets {}
for {set bit 0} {$bit < 8} {incr bit} {
  set spare [lindex $cut_flops $bit]
  dict set used_spares $spare drift_cut_q_$bit
  set q [pin_net $spare Q]
  set data [pin_net [flop "u_ahb\\.(data_q|request_data)\\\[$bit\\\]"] Q]
  connect $spare D [build regs sg13g2_mux2_1 drift_next_$bit [center $spare] \
    [list A0 $q A1 $data S $write_enable] X]

  set nearest ""
  foreach net [dict values $reset_nets] {
    if {[loads_of $net] >= 8} continue
    set gap [distance [center [[driver_of $net] getInst]] [center $spare]]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $net
      set nearest_gap $gap
    }
  }
  if {$nearest eq ""} {
    error "eco: no core reset net with room for SET_B of [$spare getName]"
  }
  connect $spare SET_B $nearest
  lappend cut_nets [drive_pin $spare Q_N drift_cut_n_$bit]
  note "drift_cut_q\[$bit\]: [$spare getName], SET_B on [$nearest getName]"

  set response [flop "u_regs\\.response_data(_q)?\\\[$bit\\\]"]
  set old [pin_net $response D]
  connect $response D [build regs sg13g2_a21o_1 drift_read_$bit [center $response] \
    [list A1 $read_select A2 $q B1 $old] X]
}

# The flops and gates that feed a net, back to the flops
proc fan_in_flops {net} {
  set found {}
  set seen {}
  set front [list $net]
  for {set level 0} {$level < 16 && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend found $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return $found
}

# Cut distribution: each bit leaves its flop's Q_N through a buffer beside it, and each lane
# takes it through a buffer of its own, so the long wires are driven at both ends. The lanes
# compare against the inverted cut.
set lanes {}
foreach name [dict keys $flops] {
  if {[regexp {^u_pipeline\.u_lane(\d+)\.hit_q1\[(\d)\](\$.*)?$} $name -> lane side]} {
    dict lappend lanes $lane $side
  }
}
if {[dict size $lanes] != 4} {
  error "eco: hit_q1 registers found in [dict size $lanes] lanes, 4 expected"
}
set roots {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend roots [build regs sg13g2_buf_4 drift_cut_root_$bit [center [lindex $cut_flops $bit]] \
    [list A [lindex $cut_nets $bit]] X]
}

# In each lane the stage-1 hit of each bank word, hit_q1[0] for the even and hit_q1[1] for the
# odd word, becomes its tag match AND (distance <= cut). The distance is the word's bits 7:0,
# taken from the capture register whose bits 15:8 feed the tag match. With nb the inverted cut,
# greater = (distance > cut) is found in two nibbles, each a chain from its lowest bit:
# g = a & nb at the bottom, then g = (a == cut) ? g : nb for each higher bit, and
# greater = g_high | (high nibbles equal & g_low).
foreach lane [lsort -integer [dict keys $lanes]] {
  set hits [lmap side {0 1} {flop "u_pipeline\\.u_lane$lane\\.hit_q1\\\[$side\\\]"}]
  set lane_target [middle [lmap inst $hits {center $inst}]]
  set cut {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend cut [build lane$lane sg13g2_buf_2 drift_cut_lane${lane}_$bit $lane_target \
      [list A [lindex $roots $bit]] X]
  }
  foreach side {0 1} word {even odd} hit $hits {
    set old [pin_net $hit D]
    set banks {}
    foreach source [fan_in_flops $old] {
      if {[regexp {^(.*)read_data(_q)?\[(\d+)\](\$.*)?$} [string map {\\ {}} [$source getName]] -> bank - bit] &&
          $bit >= 8 && $bit <= 15} {
        dict set banks $bank 1
      }
    }
    if {[dict size $banks] != 1} {
      error "eco: lane $lane $word word: tag bits from [dict size $banks] capture registers"
    }
    set bank [lindex [dict keys $banks] 0]
    set data [lmap bit {0 1 2 3 4 5 6 7} {pin_net [flop "[quote $bank]read_data(_q)?\\\[$bit\\\]"] Q}]
    set target [center $hit]
    set prefix drift_lane${lane}_$word

    set greater {}
    foreach bottom {0 4} {
      set chain [build lane$lane sg13g2_and2_1 ${prefix}_greater_$bottom $target \
        [list A [lindex $data $bottom] B [lindex $cut $bottom]] X]
      for {set bit [expr {$bottom + 1}]} {$bit < $bottom + 4} {incr bit} {
        set equal($bit) [build lane$lane sg13g2_xor2_1 ${prefix}_equal_$bit $target \
          [list A [lindex $data $bit] B [lindex $cut $bit]] X]
        set chain [build lane$lane sg13g2_mux2_1 ${prefix}_greater_$bit $target \
          [list A0 [lindex $cut $bit] A1 $chain S $equal($bit)] X]
      }
      lappend greater $chain
    }
    set equal(4) [build lane$lane sg13g2_xor2_1 ${prefix}_equal_4 $target \
      [list A [lindex $data 4] B [lindex $cut 4]] X]
    set high_equal [build lane$lane sg13g2_and4_1 ${prefix}_high_equal $target \
      [list A $equal(4) B $equal(5) C $equal(6) D $equal(7)] X]
    set within [build lane$lane sg13g2_a21oi_1 ${prefix}_within $target \
      [list A1 $high_equal A2 [lindex $greater 0] B1 [lindex $greater 1]]]
    connect $hit D [build lane$lane sg13g2_and2_1 ${prefix}_hit $target [list A $old B $within] X]
    note "lane $lane $word word: [$hit getName], distance from the capture register ${bank}*"
  }
}

global_connect
note "[llength $new_cells] new cells, [dict size $used_spares] spare cells used, [dict size $touched] nets touched"

# A net of the base that the new loads take past eight, the fanout limit, keeps its logic
# loads, and the new loads hang from a buffer of their own. The buffer is itself a load, so as
# many scan data pins as that needs go behind it too, since shift timing has room for a buffer.
set ours {}
foreach inst [concat $new_cells [dict keys $used_spares]] {
  dict set ours $inst 1
}
set split 0
foreach name [dict keys $touched] {
  if {![dict exists $base_nets $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [loads_of $net] <= 8} continue
  set moved {}
  set scan {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[dict exists $ours [$iterm getInst]]} {
      lappend moved $iterm
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend scan $iterm
    }
  }
  set extra [expr {[loads_of $net] - [llength $moved] + 1 - 8}]
  if {$extra > [llength $scan]} {
    error "eco: $name keeps more than eight loads"
  }
  if {$extra > 0} {
    set moved [concat $moved [lrange $scan 0 $extra-1]]
  }
  set target [middle [lmap iterm $moved {center [$iterm getInst]}]]
  set buffer [gate regs sg13g2_buf_1 eco_drift_fanout_$split $target]
  connect $buffer A $net
  set branch [new_net drift_fanout_$split]
  connect $buffer X $branch
  foreach iterm $moved {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $branch
  }
  note "$name: [llength $moved] loads behind [$buffer getName], [expr {max(0, $extra)}] of them scan data"
  incr split
}

# Repair of the new logic alone: every cell and net of the base is held by dont_touch, so
# buffering and sizing stay on the new nets, the long cut nets among them, and the new cells.
# The flags that the base had are given back afterwards.
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set base_held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set base_held_nets [$net getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [dict exists $base_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_design

dict for {name state} $base_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch [lindex $state 1]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net setDoNotTouch [dict exists $base_held_nets [$net getName]]
  }
}

# cells that the repair added or resized
set repaired {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    if {[[$inst getMaster] getName] ne [lindex [dict get $base_cells $name] 2]} {
      lappend resized $name
    }
  } elseif {![dict exists $new_names $name]} {
    lappend new_cells $inst
    lappend repaired $name
  }
}
if {[llength $resized] > 0} {
  error "eco: repair resized cells of the base: $resized"
}
note "repair: [llength $repaired] cells added $repaired"
foreach net [$block getNets] {
  if {![dict exists $base_nets [$net getName]]} {
    dict set touched [$net getName] 1
  }
}

# Placement. Each new cell takes the free sites nearest its target, which are covered by
# filler cells in the routed base, and only those fillers are removed. A cell whose end meets
# the end of a filler leaves no gap, so such places are preferred.
set fill_masters $::env(FILL_CELLS)
set fill_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
foreach y [dict keys $fill_rows] {
  dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
}
set row_ys [lsort -integer [dict keys $fill_rows]]
set gap_penalty [expr {10 * $dbu}]
set fillers_removed 0

proc free_place {inst} {
  set width [[$inst getMaster] getWidth]
  lassign [center $inst] target_x target_y
  set rows [lsort -integer -index 0 [lmap y $::row_ys {list [expr {abs($y - $target_y)}] $y}]]
  set reach [expr {400 * $::dbu}]
  set best ""
  foreach row $rows {
    lassign $row row_distance y
    if {$best ne "" && $row_distance >= [lindex $best 0]} break
    set fillers [dict get $::fill_rows $y]
    set count [llength $fillers]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $fillers $first 0]
      if {abs($start - $target_x) > $reach} continue
      set end $start
      for {set last $first} {$last < $count} {incr last} {
        lassign [lindex $fillers $last] from to
        if {$from != $end} break
        set end $to
        if {$end - $start >= $width} break
      }
      if {$end - $start < $width} continue
      set cost [expr {abs($start + $width / 2 - $target_x) + $row_distance +
                      ($end - $start == $width ? 0 : $::gap_penalty)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $y $first $last $start]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free sites for [$inst getName]"
  }
  lassign $best cost y first last start
  set fillers [dict get $::fill_rows $y]
  set orient ""
  foreach filler [lrange $fillers $first $last] {
    set cell [$::block findInst [lindex $filler 2]]
    set orient [$cell getOrient]
    odb::dbInst_destroy $cell
    incr ::fillers_removed
  }
  dict set ::fill_rows $y [lreplace $fillers $first $last]
  $inst setOrient $orient
  $inst setLocation $start $y
  $inst setPlacementStatus PLACED
}

foreach inst $new_cells {
  free_place $inst
}

# A new cell inside a placement region joins its group, as the legalizer keeps other cells out.
set joined 0
foreach inst $new_cells {
  set box [$inst getBBox]
  foreach region [$block getRegions] {
    foreach area [$region getBoundaries] {
      if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
          [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        incr joined
        break
      }
    }
  }
}
note "$joined new cells joined the placement region they stand in"

# The legalizer sees only the new cells free, all others locked in place.
proc hold_base {status} {
  dict for {name state} $::base_cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [lindex $state 0] ne "PLACED"} continue
    $inst setPlacementStatus $status
  }
}
hold_base LOCKED
detailed_placement
hold_base PLACED
check_placement -verbose

set moved {}
dict for {name state} $base_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [lindex $state 3] eq "" ||
      [[$inst getMaster] getName] in $::env(FILL_CELLS)} continue
  if {[$inst getLocation] ne [lindex $state 3]} {
    lappend moved $name
  }
}
note "cells of the base moved: [llength $moved]"
if {[llength $moved] > 0} {
  error "eco: cells of the base moved: $moved"
}

set gaps_before [llength [$block getInsts]]
filler_placement -prefix ECO_FILLER_ $fill_masters
set fillers_added [expr {[llength [$block getInsts]] - $gaps_before}]
global_connect
note "fillers: $fillers_removed removed under new cells, $fillers_added placed in the gaps left"

estimate_parasitics -placement
endpoint_slack placed

# Routing of the touched nets only: their old wires go, the global router routes them again
# in its incremental session, and the detailed router takes the rest of the design as it is.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
note "$rerouted nets to route"
set congestion_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
file delete -force $congestion_file

# The routed database still holds the congestion markers of the last full global route, and
# the router writes those into the report of a route that stores none of its own. They are
# counted and removed first, so that the report holds this route's alone.
foreach category [$block getMarkerCategories] {
  if {[string match "Global route*" [$category getName]]} {
    note "global route before the change: [llength [$category getAllMarkers]] markers in \"[$category getName]\""
    odb::dbMarkerCategory_destroy $category
  }
}
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $congestion_file

# Overflow of the incremental route: its report of each gcell edge over capacity, which it
# writes only where it stored markers.
set markers 0
foreach category [$block getMarkerCategories] {
  if {[string match "Global route*" [$category getName]]} {
    incr markers [llength [$category getAllMarkers]]
  }
}
proc overflow_edges {file} {
  set edges {}
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach {- srcs capacity usage x0 y0 x1 y1} [regexp -all -inline -line \
      {^\s*srcs: (.*)\n\s*comment: capacity:(\d+) usage:(\d+) congestion:\d+\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend edges [list $capacity $usage $x0 $y0 $x1 $y1 $srcs]
  }
  if {[llength $edges] != [regexp -all {violation type:} $text]} {
    error "eco: $file has entries that were not read"
  }
  return $edges
}
set edges {}
if {[file exists $congestion_file]} {
  set edges [overflow_edges $congestion_file]
}
if {[llength $edges] != $markers} {
  error "eco: the global route stored $markers markers and its report lists [llength $edges] edges"
}
set overflow 0
foreach edge $edges {
  incr overflow [expr {[lindex $edge 1] - [lindex $edge 0]}]
}
note "global route: $overflow tracks over capacity on [llength $edges] gcell edges"

# The crowded corridor of the layout that the change starts from, if the settings name one
# (ECO_CORRIDOR, x0 y0 x1 y1 in um): its edges over capacity, and the rerouted nets whose
# guides cross it.
if {[info exists ::env(ECO_CORRIDOR)] && $::env(ECO_CORRIDOR) ne ""} {
  lassign $::env(ECO_CORRIDOR) cx0 cy0 cx1 cy1
  foreach edge $edges {
    lassign $edge capacity usage x0 y0 x1 y1 srcs
    if {$x1 > $cx0 && $x0 < $cx1 && $y1 > $cy0 && $y0 < $cy1} {
      note "corridor: edge ($x0, $y0) - ($x1, $y1) um, capacity $capacity, usage $usage: $srcs"
    }
  }
  set box [list [expr {round($cx0 * $dbu)}] [expr {round($cy0 * $dbu)}] \
    [expr {round($cx1 * $dbu)}] [expr {round($cy1 * $dbu)}]]
  set crossing {}
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      if {[$rect xMax] > [lindex $box 0] && [$rect xMin] < [lindex $box 2] &&
          [$rect yMax] > [lindex $box 1] && [$rect yMin] < [lindex $box 3]} {
        lappend crossing $name
        break
      }
    }
  }
  note "corridor: ($cx0, $cy0) - ($cx1, $cy1) um, [llength $crossing] rerouted nets cross it: $crossing"
}

set drc_file $::env(REPORTS_DIR)/6_0_eco_drc.rpt
# ECO_ROUTE_SECONDS bounds the detailed route's wall time; a route cut short leaves
# violations, and the stage then stops.
set time_limit {}
if {[info exists ::env(ECO_ROUTE_SECONDS)] && $::env(ECO_ROUTE_SECONDS) ne ""} {
  set time_limit [list -droute_time_limit $::env(ECO_ROUTE_SECONDS)]
}
detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1 {*}$time_limit
set stream [open $drc_file]
set text [read $stream]
close $stream
set violations [regexp -all -line {^\s*violation type:} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "eco: $drc_file holds text that was not read"
}
note "detailed route: $violations violations"
if {$violations > 0} {
  error "eco: detailed routing left $violations violations ($drc_file)"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.rpt
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
endpoint_slack routed
sta::redirect_string_begin
report_checks -to [get_pins -hierarchical u_pipeline.u_lane*.hit_q1*/D] -path_delay max -scenes slow \
  -digits 3
puts $report [sta::redirect_string_end]

# cells by kind and by name, for the run record
set kinds {}
foreach inst $new_cells {
  dict incr kinds [[$inst getMaster] getName]
}
note "new cells by kind: $kinds"
set kinds {}
foreach inst [dict keys $used_spares] {
  dict incr kinds [[$inst getMaster] getName]
}
note "spare cells used by kind: $kinds"
foreach inst $new_cells {
  puts $report "new [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
dict for {inst role} $used_spares {
  puts $report "spare [$inst getName] [[$inst getMaster] getName] as $role"
}
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
