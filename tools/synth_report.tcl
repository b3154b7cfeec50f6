# Reports on the scan netlist: gatesyn tools/synth_report.tcl OUT_DIR SDC
lassign $argv out_dir sdc_file

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set_thread_count 8

# The netlist is built again without changing a cell, so that reset and tie nets, which
# layout buffers, count as buffered, as they do in the first run.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top track_fitter $out_dir/track_fitter.v
read_sdc -read_dir /opt/signoff $sdc_file
synthesize

# cell counts
set counts [dict create total 0 buffers 0 ties 0 flops 0 macros 0 clock_gates 0]
set area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  dict incr counts total
  set area [expr {$area + [get_property $cell area]}]
  if {[string match sg13g2_buf_* $name]} { dict incr counts buffers }
  if {$name in {sg13g2_tiehi sg13g2_tielo}} { dict incr counts ties }
  if {[string match sg13g2_*df* $name]} { dict incr counts flops }
  if {[string match RM_IHPSG13_* $name]} { dict incr counts macros }
  if {$name eq "sg13g2_slgcp_1"} { dict incr counts clock_gates }
  if {[string match sg13g2_df* $name]} { error "plain flop left in the netlist: [get_full_name $cell]" }
}
set logic [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties]}]
set handle [open $out_dir/cells.rpt w]
puts $handle [format "%-28s %10d" "cells" [dict get $counts total]]
puts $handle [format "%-28s %10d" "cells without buffers, ties" $logic]
foreach key {buffers ties flops macros clock_gates} {
  puts $handle [format "%-28s %10d" [string map {_ " "} $key] [dict get $counts $key]]
}
puts $handle [format "%-28s %10.1f" "area (um2)" $area]
close $handle
report_cell_usage > $out_dir/cell_usage.rpt

# timing, slow corner, ideal clocks and estimated wires
report_results > $out_dir/timing.rpt
report_checks -path_count 10 -format end >> $out_dir/timing.rpt
report_checks -path_count 10 >> $out_dir/timing.rpt
report_check_types -max_fanout >> $out_dir/timing.rpt
