# Extracted parasitics of the routed block at one corner, for the hand-off
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# cut resistances of the technology LEF
set lef [open $::env(HANDOFF_TECH_LEF)]
set layer ""
set type ""
set cuts {}
foreach line [split [read $lef] \n] {
  if {[regexp {^(LAYER|VIA|VIARULE|SITE|MACRO)\s+(\S+)} $line -> section name]} {
    set layer [expr {$section eq "LAYER" ? $name : ""}]
    set type ""
  } elseif {[regexp {^\s*TYPE\s+(\S+)} $line -> type]} {
  } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cuts $layer $ohms
  }
}
close $lef
foreach cut [[ord::get_db_tech] getLayers] {
  if {[$cut getType] ne "CUT"} {
    continue
  }
  set name [$cut getName]
  if {![dict exists $cuts $name]} {
    puts "Error: cut layer $name has no resistance in $::env(HANDOFF_TECH_LEF)"
    exit 1
  }
  puts "cut $name: [$cut getResistance] to [dict get $cuts $name] ohm"
  $cut setResistance [dict get $cuts $name]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF).nominal

# The rules hold the nominal wiring only. Sign-off takes the slow and fast corners' wiring as
# the nominal capacitance times 1.12 and 0.88, by the capacitance unit, and so does this file.
set nominal [open $::env(HANDOFF_SPEF).nominal]
set scaled [open $::env(HANDOFF_SPEF) w]
set units 0
while {[gets $nominal line] >= 0} {
  if {[regexp {^\*C_UNIT 1 PF$} $line]} {
    set line "*C_UNIT $::env(HANDOFF_CAP_SCALE) PF"
    incr units
  }
  puts $scaled $line
}
close $nominal
close $scaled
file delete $::env(HANDOFF_SPEF).nominal
if {$units != 1} {
  puts "Error: capacitance unit of 1 PF not found once in the extraction"
  exit 1
}
