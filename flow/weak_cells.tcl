# Worst setup path to every endpoint below a slack bound, with the load of each driver on it
foreach library $::env(WEAK_LIBS) {
  read_liberty $library
}

# layout, as a database or as LEF and DEF
if {[info exists ::env(WEAK_DB)] && $::env(WEAK_DB) ne ""} {
  read_db $::env(WEAK_DB)
} else {
  foreach lef $::env(WEAK_LEFS) {
    read_lef $lef
  }
  read_def $::env(WEAK_DEF)
}

# The SDC counts the port budgets from the mean clock arrival, so the parasitics must be in
# before it is read. A missing file is an error here, since without it the loads would be
# pin capacitance alone.
if {![file readable $::env(WEAK_SPEF)]} {
  error "no parasitics at $::env(WEAK_SPEF)"
}
read_spef $::env(WEAK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(WEAK_SDC)
set_propagated_clock [all_clocks]

# paths with the load of each driver pin, pin and wire capacitance together
set_cmd_units -time ns -capacitance fF
file mkdir $::env(WEAK_OUT)
set report $::env(WEAK_OUT)/paths.rpt
set bound $::env(WEAK_SLACK_NS)
set stream [open $report w]
puts $stream "slack bound $bound"
close $stream
sta::redirect_file_append_begin $report
report_units
report_parasitic_annotation -report_unannotated
report_worst_slack -max -digits 4
report_checks -path_delay max -slack_max $bound -group_path_count 1000000 \
  -endpoint_path_count 1 -format full -fields {cap} -digits 4 -no_line_splits
sta::redirect_file_end

# The parser takes a report without this line as one cut short.
set stream [open $report a]
puts $stream "end of report"
close $stream
