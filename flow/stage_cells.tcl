# Standard cells and their area in one saved stage (STAGE_DB, named STAGE_NAME), by the kind of
# cell that the stages add; rows are appended to STAGE_CELLS_OUT.

proc cell_kind {inst master} {
  set name [$inst getName]
  set cell [$master getName]
  if {[string match sg13g2_*lgcp* $cell]} { return clock_gate }
  if {[regexp {^(clkbuf|clkinv|clkload|clock_trim|macro_clock)} $name]} { return tree }
  if {[string match hold* $name]} { return hold }
  if {[regexp {^(rebuffer|remap|split|gate_clone|sizeup|wire)} $name]} { return setup_repair }
  if {[regexp {^(fanout|load_slew|max_cap|max_length)} $name]} { return design_repair }
  if {[regexp {^(input|output)[0-9]} $name]} { return port_buffer }
  if {[string match spare_* $name]} { return spare }
  if {[regexp {^tie} $name] || [string match sg13g2_tie* $cell]} { return tie }
  if {[regexp {^scan_(in|out)_buffer} $name]} { return scan_buffer }
  if {[string match ANTENNA* $name]} { return antenna }
  return netlist
}

set out [open $::env(STAGE_CELLS_OUT) a]
set stage $::env(STAGE_NAME)
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match *fill* [$master getName]]} continue
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set kind [cell_kind $inst $master]
  dict incr cells $kind
  if {![dict exists $area $kind]} {
    dict set area $kind 0.0
  }
  dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
foreach kind [lsort [dict keys $cells]] {
  puts $out [format "%s\t%s\t%d\t%.1f" $stage $kind [dict get $cells $kind] [dict get $area $kind]]
}
close $out
