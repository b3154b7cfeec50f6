# Extracted parasitics of the routed block at one corner, for the hand-off
read_db $::env(HANDOFF_DB)

extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF).nominal

# The rules hold the nominal wiring only. Sign-off takes the slow and fast corners' wiring
# as the nominal capacitance times 1.12 and 0.88, and every capacitance here, couplings and
# net totals included, is scaled the same way.
set scale $::env(HANDOFF_CAP_SCALE)
set nominal [open $::env(HANDOFF_SPEF).nominal]
set scaled [open $::env(HANDOFF_SPEF) w]
set section {}
while {[gets $nominal line] >= 0} {
  if {[regexp {^\*(D_NET \S+ )(\S+)$} $line -> head value]} {
    set line "*$head[format %.6g [expr {$value * $scale}]]"
    set section {}
  } elseif {[regexp {^\*([A-Z_]+)} $line -> section]} {
  } elseif {$section eq "CAP" && [regexp {^(\d+ .* )(\S+)$} $line -> head value]} {
    set line "$head[format %.6g [expr {$value * $scale}]]"
  }
  puts $scaled $line
}
close $nominal
close $scaled
file delete $::env(HANDOFF_SPEF).nominal
