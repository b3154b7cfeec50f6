# Hand-off netlist, SPEF and SDC read back into the timer at one corner
set work $::env(READBACK_WORK)
set corner $::env(READBACK_CORNER)
set faults {}

foreach library $::env(READBACK_LIBS) {
  read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design track_fitter

set ports {}
foreach port [get_ports *] {
  lappend ports [get_full_name $port]
}
puts "figure ports [llength $ports]"
puts "figure cells [llength [get_cells *]]"
puts "figure nets [llength [get_nets *]]"

# Every port of the netlist must have a pin in the LEF abstract, and the other way round.
set pin_file [open $::env(READBACK_PINS)]
gets $pin_file
set lef_pins {}
while {[gets $pin_file line] >= 0} {
  set name [lindex [split $line ,] 0]
  if {$name ni {VDD VSS} && $name ni $lef_pins} {
    lappend lef_pins $name
  }
}
close $pin_file
set no_pin {}
foreach name $ports {
  if {$name ni $lef_pins} { lappend no_pin $name }
}
set no_port {}
foreach name $lef_pins {
  if {$name ni $ports} { lappend no_port $name }
}
puts "figure ports_without_lef_pin [llength $no_pin]"
puts "figure lef_pins_without_port [llength $no_port]"
if {[llength $no_pin] || [llength $no_port]} {
  lappend faults "ports and LEF pins differ: [lrange [concat $no_pin $no_port] 0 9]"
}

# The SDC's warnings go to a log of their own, so that a name that matches nothing shows.
log_begin $work/sdc_$corner.log
read_sdc $::env(READBACK_SDC)
log_end
set sdc_log [open $work/sdc_$corner.log]
set sdc_warnings [regexp -all -line {^(Warning|Error)} [read $sdc_log]]
close $sdc_log
puts "figure sdc_warnings $sdc_warnings"
if {$sdc_warnings} {
  lappend faults "$sdc_warnings warnings on reading the SDC"
}

# A name in the SPEF that the netlist lacks is a warning of the reader.
log_begin $work/spef_$corner.log
read_spef $::env(READBACK_SPEF)
report_parasitic_annotation -report_unannotated
log_end
set annotation_log [open $work/spef_$corner.log]
set annotation [read $annotation_log]
close $annotation_log
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set spef_warnings [regexp -all -line {^(Warning|Error)} $annotation]
set spef_file [open $::env(READBACK_SPEF)]
puts "figure spef_nets [regexp -all -line {^\*D_NET } [read $spef_file]]"
close $spef_file
puts "figure spef_warnings $spef_warnings"
if {$spef_warnings} {
  lappend faults "$spef_warnings warnings on reading the SPEF"
}

# An output left open, as on the spare cells and the unused bits of the queue's word, drives
# no load and has no parasitics.
set unannotated 0
set open_outputs 0
foreach {line driver} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set net [get_nets -quiet -of_objects [get_pins $driver]]
  if {$net in {{} NULL} || ([llength [get_pins -of_objects $net]] == 1
      && ![llength [get_ports -quiet -of_objects $net]])} {
    incr open_outputs
  } else {
    incr unannotated
  }
}
puts "figure unannotated_drivers $unannotated"
puts "figure partially_annotated_drivers $partial"
puts "figure open_outputs $open_outputs"
if {$unannotated || $partial} {
  lappend faults "$unannotated drivers without parasitics, $partial partly annotated"
}

# slack
proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# Input hold with an ideal input edge first: the views carry no driver, so each input, the
# clocks too, starts from a zero transition, as from a strong flop of the chip beside the edge.
# It is judged where READBACK_IDEAL_EDGE is "judge" and reported otherwise.
proc ideal_edge_hold {} {
  global faults
  set path [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -sort_by_slack] 0]
  set slack [ns [$path slack]]
  puts "figure input_hold_ideal_edge_slack_ns $slack from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  if {$slack < 0} {
    if {$::env(READBACK_IDEAL_EDGE) eq "judge"} {
      lappend faults "input hold with an ideal input edge $slack ns"
    } else {
      puts "readback note: input hold with an ideal input edge $slack ns (reported, not judged)"
    }
  }
}
ideal_edge_hold

# The port budgets were closed with every input driven by a sg13g2_buf_4, which the views leave
# out so that the chip counts its own drivers. The rest is judged with that driver, as in
# sign-off.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# The views must show the block meeting its clocks and port budgets.
foreach {kind side} {setup max hold min} {
  set slack [ns [sta::worst_slack_cmd $side]]
  puts "figure ${kind}_slack_ns $slack"
  if {$slack < 0} {
    lappend faults "$kind slack $slack ns"
  }
}
foreach {kind delay from to} {
  input_setup max all_inputs {}
  input_hold min all_inputs {}
  output_setup max {} all_outputs
  output_hold min {} all_outputs
} {
  set endpoints {}
  if {$from ne {}} { lappend endpoints -from [$from -no_clocks] }
  if {$to ne {}} { lappend endpoints -to [$to] }
  set path [lindex [find_timing_paths {*}$endpoints -path_delay $delay -sort_by_slack] 0]
  puts "figure ${kind}_slack_ns [ns [$path slack]]"
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_checks -path_delay min -from [all_inputs -no_clocks] -fields {slew cap} -digits 4

# clock tree as the views carry it
report_clock_latency -digits 4
report_clock_min_period

# Port budgets count from the clock arrival at the SDC's reference pins. The Liberty readback
# takes these arrivals as the insertion delay that a chip's tree gives the block.
set sdc_file [open $::env(READBACK_SDC)]
set references {}
foreach line [split [read $sdc_file] \n] {
  if {[regexp {\-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin
  }
}
close $sdc_file
# The early arrival is the launch of a hold path from the pin, the late one the capture of a
# hold path into its register. Setup paths from there may be crossings that ignore latency.
proc clock_arrival {pin side args} {
  global work corner
  log_begin $work/arrival_$corner.log
  report_checks {*}$args -path_delay min -format full_clock_expanded -digits 4
  log_end
  set arrival_log [open $work/arrival_$corner.log]
  set times {}
  foreach line [split [read $arrival_log] \n] {
    if {[string first " ^ $pin " $line] >= 0} {
      lappend times [lindex $line 1]
    }
  }
  close $arrival_log
  return [lindex $times [expr {$side eq "early" ? 0 : "end"}]]
}

set clocks [open $::env(READBACK_CLOCKS) w]
dict for {clock pin} $references {
  set register [get_cells -of_objects [get_pins $pin]]
  set early [clock_arrival $pin early -from [get_pins $pin]]
  set late [clock_arrival $pin late -to $register]
  if {$early eq {} || $late eq {}} {
    lappend faults "no clock arrival found at $pin"
    continue
  }
  puts "figure reference_arrival_${clock}_ns $early $late at $pin"
  puts $clocks "$clock $early $late"
}
close $clocks

if {[llength $faults]} {
  foreach fault $faults { puts "readback fault: $fault" }
  exit 1
}
puts "readback: netlist, SPEF and SDC read at $corner"
