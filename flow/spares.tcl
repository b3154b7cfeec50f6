# Spare cells for the change order, added once the logic has its global places. Each one is
# put on the place of a cell of the unit it serves, so the spares follow that unit's spread,
# and detailed placement then finds it a legal site. Gate inputs are tied low and the gates
# are dont_touch. Spare flops are left free so that the tree builder takes them as sinks of
# the core clock. Their set, reset and data are tied off, and scan enable and scan data are
# tied low like every flop's until the chains are stitched.
set block [ord::get_db_block]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

proc unit_places {block pattern} {
  set places {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend places [$inst getLocation]
    }
  }
  if {[llength $places] == 0} {
    error "spares: no placed cell matches $pattern"
  }
  return $places
}

# One tie cell drives at most eight pins, the cells' fanout limit.
proc tie_pins {block prefix master_name port pins} {
  set master [spare_master $master_name]
  set count 0
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set group [lrange $pins $first [expr {$first + 7}]]
    set name ${prefix}_[string range $master_name 7 end]_$count
    set tie [odb::dbInst_create $block $master $name]
    # the net must not share the cell's name, which a Verilog netlist cannot hold
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $port] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    $tie setLocation {*}[[[lindex $group 0] getInst] getLocation]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    incr count
  }
}

proc add_spares {block prefix places cells} {
  set step [expr {max(1, [llength $places] / [llength $cells])}]
  set low_pins {}
  set high_pins {}
  set gates {}
  set index 0
  foreach master_name $cells {
    set master [spare_master $master_name]
    set name ${prefix}_[string range $master_name 7 end]_$index
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}[lindex $places [expr {($index * $step) % [llength $places]}]]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect [$block findNet clk]
      } elseif {$pin in {SET_B RESET_B}} {
        lappend high_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
    if {![string match *sdf* $master_name]} {
      lappend gates $inst
    }
    incr index
  }
  tie_pins $block $prefix sg13g2_tielo L_LO $low_pins
  if {[llength $high_pins] > 0} {
    tie_pins $block $prefix sg13g2_tiehi L_HI $high_pins
  }
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
  return $index
}

# gates of one area: inverters, NAND, NOR, XOR, AND-OR and multiplexers
proc gate_mix {count} {
  set kinds {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_mux2_1
             sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a22oi_1}
  set cells {}
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [lindex $kinds [expr {$index % [llength $kinds]}]]
  }
  return $cells
}

set flops 0
set gates 0
set areas {
  regs  u_regs.*            8 40
  lane0 u_pipeline.u_lane0.* 4 40
  lane1 u_pipeline.u_lane1.* 4 40
  lane2 u_pipeline.u_lane2.* 4 40
  lane3 u_pipeline.u_lane3.* 4 40
}
foreach {area pattern flop_count gate_count} $areas {
  set places [unit_places $block $pattern]
  incr flops [add_spares $block spare_${area}_flop $places \
    [lrepeat $flop_count sg13g2_sdfbbp_1]]
  incr gates [add_spares $block spare_${area}_gate $places [gate_mix $gate_count]]
}

global_connect
puts "spares: $flops flops and $gates gates"
