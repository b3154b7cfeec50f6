# Slack of the routed layout at each corner, the macro branch and hold at the macros
source [file join [file dirname [info script]] macro_timing.tcl]
set block [ord::get_db_block]

# The written SDC holds the port budgets as numbers, so the constraints are read again on
# the routed tree.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

proc worst_slack {delay scene} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1 -digits 3 \
    -no_line_splits
  set text [sta::redirect_string_end]
  set worst {}
  foreach {- value} [regexp -all -inline -line {\s([-0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [get_pins [$inst getName]/A_CLK]
  }
}

set report [open $::env(REPORTS_DIR)/6_timing.rpt w]
foreach scene {slow fast} {
  puts $report [format "%s: setup %s ns, hold %s ns, macro branch %.3f ns ahead of the registers" \
    $scene [worst_slack max $scene] [worst_slack min $scene] \
    [macro_branch_offset $macro_pins $scene]]
}
close $report
sta::redirect_file_append_begin $::env(REPORTS_DIR)/6_timing.rpt
report_tns -max -digits 3
report_tns -min -digits 3
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -digits 3
  report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 3
}
sta::redirect_file_end

macro_hold_table $block $::env(REPORTS_DIR)/6_macro_hold.tsv
