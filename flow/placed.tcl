# Timing and area of the legal placement, the flow's own gates, and the DEF for the early
# sign-off run
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/3_placed.rpt
sta::redirect_file_begin $report

puts "setup, slow corner, after detailed placement"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3

# The tree will clock the macros from a branch about 1.0 ns early at the slow corner, which
# the ideal clocks above leave out. We show the slack with that branch for information only
# and take it off again.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clocks [get_pins [$inst getName]/A_CLK]
  }
}
set_clock_latency -1.0 $macro_clocks
puts "setup, slow corner, with the macro clock branch 1.0 ns early (for information)"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format end -digits 3
unset_clock_latency $macro_clocks

puts "area"
report_design_area
report_cell_usage

sta::redirect_file_end
check_placement -verbose

# gate: every endpoint constrained and every register clocked
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_faults [string trim [sta::redirect_string_end]]
if {$setup_faults ne ""} {
  puts $setup_faults
  error "placed: the constraints leave endpoints, clocks or loops open"
}

# gate: macros fixed, upright, inside the core and clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      && ![string match *FIXED* [$inst getPlacementStatus]]} {
    error "placed: macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "placed: macro [$inst getName] is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "placed: macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    error "placed: macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "placed: macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# gate: every supply pin on its net, and each supply net's grid in one piece
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "placed: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "placed: $open_supplies supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS
puts "placed: constraints, [llength $macros] macros and supplies pass the flow's gates"

write_def $::env(RESULTS_DIR)/placed.def
