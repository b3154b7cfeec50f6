# Scan chains, stitched by location once the cells have their global places
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 9
set bus_chain 9
set max_length 1000

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through buffers and clock gates. An inverter would
# put the flop on the other edge, so it stops the trace and the flop is reported.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# A net that nothing reads any more goes, with its driver when that is a tie, buffer or
# inverter, and so on back along the driver's input.
proc remove_unread {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set readers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr readers
      }
    }
    if {$readers > 0} {
      return 0
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return 1
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(tiehi|tielo|buf_|inv_)} [[$inst getMaster] getName]]} {
      return 1
    }
    set net "NULL"
    set input [$inst findITerm A]
    if {$input ne "NULL"} {
      set net [$input getNet]
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  return 1
}

# flops and their clock domains
set domains {clk {} ahb_clk {}}
set clock_ports {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(s?df|dl)} $master]} continue
  if {![string match sg13g2_sdf* $master]} {
    error "scan chains: [$inst getName] is a $master, not a scan flop"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan chains: [$inst getName] has no clock"
  }
  set key [$clock_net getName]
  if {![dict exists $clock_ports $key]} {
    dict set clock_ports $key [clock_port $clock_net]
  }
  set port [dict get $clock_ports $key]
  if {![dict exists $domains $port]} {
    error "scan chains: the clock of [$inst getName] comes from no clock port ('$port')"
  }
  dict lappend domains $port $inst
}

# Chains are cut by location: the core domain into three columns of equal count, each
# column into three blocks, and each block is walked in a serpentine of rows whose height
# keeps the wire short for the block's flop density.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_even {items parts} {
  set groups {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}

proc serpentine {flops} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[location $inst]]
  }
  set xs [lmap item $placed {lindex $item 1}]
  set ys [lmap item $placed {lindex $item 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set row [expr {max(1.0, sqrt(2.0 * $width * $height / [llength $placed]))}]
  set keyed {}
  foreach item $placed {
    lassign $item inst x y
    set band [expr {int(($y - $bottom) / $row)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered [lsort -integer -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

# With SCAN_CHAIN_SHAPE = strips, each column is cut into three strips side by side instead,
# of the same counts, and each chain runs up the west half of its strip and back down the
# east half, so that both of its ends lie at the south edge with the scan ports. Blocks leave
# the upper chains' ends up to 1,900 um from their ports.
proc strip_chain {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[location $inst]}]]
  lassign [split_even $by_x 2] west east
  set up [serpentine [lmap item $west {lindex $item 0}]]
  set down [lreverse [serpentine [lmap item $east {lindex $item 0}]]]
  return [concat $up $down]
}

set chain_shape blocks
if {[info exists ::env(SCAN_CHAIN_SHAPE)] && $::env(SCAN_CHAIN_SHAPE) ne ""} {
  set chain_shape $::env(SCAN_CHAIN_SHAPE)
}
if {$chain_shape ni {blocks strips}} {
  error "scan chains: unknown SCAN_CHAIN_SHAPE '$chain_shape'"
}

set chains {}
set by_x [lsort -integer -index 1 [lmap inst [dict get $domains clk] {list $inst {*}[location $inst]}]]
foreach column [split_even $by_x 3] {
  if {$chain_shape eq "strips"} {
    foreach part [split_even $column [expr {$core_chains / 3}]] {
      lappend chains [strip_chain [lmap item $part {lindex $item 0}]]
    }
    continue
  }
  set by_y [lsort -integer -index 2 $column]
  foreach part [split_even $by_y [expr {$core_chains / 3}]] {
    lappend chains [serpentine [lmap item $part {lindex $item 0}]]
  }
}
lappend chains [serpentine [dict get $domains ahb_clk]]
puts "scan chains: $chain_shape"

# A synchronizer's first stage must never end a chain, where it would drive scan_out. It
# is moved right in front of the flop that it feeds, which then reads it on both D and
# SCD, so the first stage still feeds its second stage alone.
set first_stages {}
foreach chain $chains {
  foreach inst $chain {
    if {[regexp {(^|\.)u_sync_[^.]*\.meta_q|^u_reset\.meta_q} [$inst getName]]} {
      lappend first_stages $inst
    }
  }
}
foreach inst $first_stages {
  set next {}
  # Placement may have put a buffer between the stages: the second stage is then found
  # behind it.
  set outputs [list [[$inst findITerm Q] getNet]]
  while {[llength $outputs]} {
    set output [lindex $outputs 0]
    set outputs [lrange $outputs 1 end]
    if {$output eq "NULL"} continue
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "D" && [string match sg13g2_sdf* [[$load getMaster] getName]]} {
        lappend next $load
      } elseif {$pin eq "A" && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend outputs [[$load findITerm X] getNet]
      }
    }
  }
  if {[llength $next] != 1} {
    error "scan chains: first stage [$inst getName] feeds [llength $next] flops, not one"
  }
  set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $inst}]
  set updated {}
  foreach chain $chains {
    set place [lsearch -exact $chain [lindex $next 0]]
    if {$place >= 0} {
      set chain [linsert $chain $place $inst]
    }
    lappend updated $chain
  }
  set chains $updated
}

# stitching: SCE on scan_en, SCD from the previous flop's Q or from scan_in
set scan_enable [[$block findBTerm scan_en] getNet]
set unread {}
set count 0
set index 0
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
foreach chain $chains {
  set port [$block findBTerm "scan_in\[$index\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $port_net
  }

  # The ports were buffered before the chains existed, so each scan input gets its own
  # buffer here, placed at the pin for legalization to settle. Timing repair removed one
  # such buffer when it was free to, so it is kept from being touched.
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm X] connect $previous
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  foreach inst $chain {
    foreach pin {SCE SCD} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        lappend unread [$iterm getNet]
        $iterm disconnect
      }
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_$count"]
      $output connect $previous
    }
    incr count
  }

  # scan_out from the last flop through a buffer of its own; the constant that the port had
  # until now goes
  set port [$block findBTerm "scan_out\[$index\]"]
  if {[$port getNet] ne "NULL"} {
    lappend unread [$port getNet]
    $port disconnect
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_buffered_$index"]
  [$buffer findITerm X] connect $port_net
  $port connect $port_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr index
}

global_connect

# ties and buffers left without a load
set removed 0
foreach net [lsort -unique $unread] {
  if {[$block findNet [$net getName]] eq "NULL"} continue
  incr removed [remove_unread $net]
}

# checks and the chain list
if {$count != [llength [dict get $domains clk]] + [llength [dict get $domains ahb_clk]]} {
  error "scan chains: $count flops stitched of [expr {[llength [dict get $domains clk]] + [llength [dict get $domains ahb_clk]]}]"
}
set list_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $list_file "# chain order instance, written by flow/scan_chains.tcl"
set index 0
foreach chain $chains {
  set last [lindex $chain end]
  if {[llength $chain] > $max_length} {
    error "scan chains: chain $index has [llength $chain] flops"
  }
  if {[regexp {(^|\.)u_sync_[^.]*\.meta_q|^u_reset\.meta_q} [$last getName]]} {
    error "scan chains: chain $index ends on the synchronizer stage [$last getName]"
  }
  set order 0
  foreach inst $chain {
    puts $list_file "$index $order [$inst getName]"
    incr order
  }
  set domain [expr {$index == $bus_chain ? "ahb_clk" : "clk"}]
  puts "scan chains: chain $index on $domain, [llength $chain] flops, ends at [$last getName]"
  incr index
}
close $list_file
puts "scan chains: $count flops in $index chains, $removed unread nets removed with their ties"
