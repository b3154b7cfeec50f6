# Full global route of a routed database's copy, for a figure that counts every net: the
# wires are removed and every signal net is routed again without timing, with the flow's layer
# adjustments. The database holds the congestion markers of its last global route, which the
# router would report again as its own, so they are removed first. Nothing is written back.
read_db $::env(ROUTE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ROUTE_LAYERS)

set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "route check: wires of $removed nets removed"

foreach category [$block getMarkerCategories] {
  if {[string match "Global route*" [$category getName]]} {
    odb::dbMarkerCategory_destroy $category
  }
}
file delete -force $::env(ROUTE_REPORT)
global_route -allow_congestion -congestion_report_file $::env(ROUTE_REPORT)
if {![file exists $::env(ROUTE_REPORT)]} {
  set stream [open $::env(ROUTE_REPORT) w]
  close $stream
}
