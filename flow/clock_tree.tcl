# Macro clock branch, constraints on the built tree, and timing repair
source [file join [file dirname [info script]] macro_timing.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set core_clock [$clock_port getNet]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock tree: net [$net getName] has no driving cell"
}

# registers' tree root, the port's one load after the tree is built
set loads [lmap iterm [$core_clock getITerms] { $iterm getInst }]
if {[llength $loads] != 1} {
  error "clock tree: the clk port drives [llength $loads] cells, expected the tree's root alone"
}
set register_root [lindex $loads 0]

# macro branch
# Its own buffer starts at the port, beside the registers' root, and the tree builder then
# builds the branch to the 16 clock pins with leaves of at most 8.
foreach pin $::macro_clock_pins {
  $pin connect $core_clock
}
set macro_pins [lmap pin $::macro_clock_pins { get_pins [[$pin getInst] getName]/A_CLK }]
lassign [$register_root getLocation] root_x root_y
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $macro_pins -buffer_name macro_clock_root \
  -net_name macro_clock -location [list [expr {double($root_x) / $dbu}] \
                                        [expr {double($root_y) / $dbu + 8.0}]]
set macro_net [[lindex $::macro_clock_pins 0] getNet]
set macro_root [net_driver $macro_net]
clock_tree_synthesis -clk_nets [list [$macro_net getName]] -sink_clustering_size 8

# port budgets and propagated clocks on the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Trim the branch to 1.0 ns ahead of the registers at the slow corner. A delay cell goes in
# front of the registers' root if the branch comes late, or in front of the branch's root if
# it comes early, and its size is chosen by trying each. A cell that no size makes better is
# taken out again.
set target 1.0
set tolerance 0.03
set trim_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2
  sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trims {}
for {set step 0} {$step < 6} {incr step} {
  set shortfall [expr {$target - [macro_branch_offset $macro_pins slow]}]
  puts [format "clock tree: macro branch %.3f ns ahead at slow, %.3f ns from the aim" \
    [expr {$target - $shortfall}] $shortfall]
  if {abs($shortfall) <= $tolerance} break
  if {$shortfall > 0} {
    set held [$register_root findITerm A]
  } else {
    set held [$macro_root findITerm A]
  }
  insert_buffer -buffer_cell [lindex $trim_cells end] \
    -load_pins [get_pins [[$held getInst] getName]/A] \
    -buffer_name clock_trim_$step -net_name clock_trim_$step
  set trim [net_driver [$held getNet]]
  set best {}
  foreach cell $trim_cells {
    $trim swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set left [expr {abs($target - [macro_branch_offset $macro_pins slow])}]
    if {$best eq "" || $left < [lindex $best 1]} {
      set best [list $cell $left]
    }
  }
  if {[lindex $best 1] >= abs($shortfall)} {
    set output [$held getNet]
    $held disconnect
    $held connect [[$trim findITerm A] getNet]
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    break
  }
  $trim swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  set_dont_touch [get_cells [$trim getName]]
  lappend trims "[$trim getName] [lindex $best 0]"
  estimate_parasitics -placement
}
set_dont_touch [get_cells [$macro_root getName]]

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
puts $report "macro clock branch, root [$macro_root getName], trims: [join $trims {, }]"
foreach scene {slow fast} {
  puts $report [format "%s: registers' mean arrival %.3f ns, macros' %.3f ns, branch %.3f ns ahead" \
    $scene [mean_clock_arrival clk $scene] [macro_clock_arrival $macro_pins $scene] \
    [macro_branch_offset $macro_pins $scene]]
}
close $report

# hold at the macro inputs before and after repair
macro_hold_table $block $::env(REPORTS_DIR)/4_macro_hold_tree.tsv

# A revision's settings may name limits for weak drivers (WEAK_LIMITS_SDC), which design
# repair meets on the built tree before timing repair. The derivative's and the base's name none.
if {[info exists ::env(WEAK_LIMITS_SDC)] && $::env(WEAK_LIMITS_SDC) ne ""} {
  read_sdc $::env(WEAK_LIMITS_SDC)
  repair_design_helper
  detailed_placement
  estimate_parasitics -placement
}

repair_timing_helper -setup

set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing_helper -hold
set hold_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    incr hold_cells
  }
}
puts "clock tree: hold repair added $hold_cells cells"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
macro_hold_table $block $::env(REPORTS_DIR)/4_macro_hold_repaired.tsv

set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt a]
puts $report "hold repair: $hold_cells cells added"
close $report
sta::redirect_file_append_begin $::env(REPORTS_DIR)/4_clock_tree.rpt
foreach scene {slow fast} {
  puts "$scene corner"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 5 -digits 3
  report_checks -path_delay min -scenes $scene -format end -group_path_count 5 -digits 3
  report_clock_skew -scenes $scene -digits 3
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_latency -digits 3
report_design_area
report_cell_usage
sta::redirect_file_end
