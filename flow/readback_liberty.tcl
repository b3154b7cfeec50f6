# Hand-off Liberty view read back into the timer at one corner
set work $::env(READBACK_WORK)
set corner $::env(READBACK_CORNER)
set faults {}

log_begin $work/liberty_read_$corner.log
read_liberty $::env(READBACK_LIB)
log_end
set read_log [open $work/liberty_read_$corner.log]
set liberty_warnings [regexp -all -line {^(Warning|Error)} [read $read_log]]
close $read_log
puts "figure liberty_warnings $liberty_warnings"
if {$liberty_warnings} {
  lappend faults "$liberty_warnings warnings on reading the Liberty view"
}

set cell [get_lib_cells */track_fitter]
if {[llength $cell] != 1} {
  puts "readback fault: no cell track_fitter in $::env(READBACK_LIB)"
  exit 1
}

# ports, by bit
set names {}
foreach port [get_lib_pins -of_objects $cell] {
  dict set names [get_full_name $port] [get_property $port direction]
}
set inputs {}
set outputs {}
set buses {}
dict for {name direction} $names {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } elseif {[llength [dict filter $names key "$name\\\[*"]]} {
    continue
  }
  if {$direction eq "input"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}
puts "figure input_bits [llength $inputs]"
puts "figure output_bits [llength $outputs]"
puts "figure buses [dict size $buses]"

# timing arcs by role
set roles {}
foreach arc_set [lindex [get_timing_edges -of_objects $cell] 0] {
  dict incr roles [$arc_set role]
}
dict for {role count} $roles {
  puts "figure arcs [string map {{ } _} $role] $count"
}

# The view is timed inside a wrapper that holds the block alone, with the clocks propagated to
# the block's pins. The view's arcs count from the clock pin and hold the block's own tree, so
# every port budget is moved by the tree's delay to the SDC's reference pins, as the netlist
# readback found it. With ideal clocks the timer would take the view's clock tree path off the
# arcs a second time.
set wrapper [open $work/wrapper_$corner.v w]
set declarations {}
set connections {}
foreach name [concat $inputs $outputs] {
  if {[regexp {\[} $name]} continue
  lappend declarations "  [expr {$name in $inputs ? "input" : "output"}] $name;"
  lappend connections "    .$name\($name\)"
}
dict for {bus bits} $buses {
  set direction [expr {"$bus\[0\]" in $inputs ? "input" : "output"}]
  lappend declarations "  $direction \[[tcl::mathfunc::max {*}$bits]:0\] $bus;"
  lappend connections "    .$bus\($bus\)"
}
set ports [concat [lmap name [concat $inputs $outputs] {if {[regexp {\[} $name]} continue; set name}] [dict keys $buses]]
puts $wrapper "module track_fitter_view ([join $ports {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  track_fitter block (\n[join $connections ,\n]\n  );"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work/wrapper_$corner.v
link_design track_fitter_view

set arrivals {}
set clocks_file [open $::env(READBACK_CLOCKS)]
foreach {clock early late} [read $clocks_file] {
  dict set arrivals $clock [list $early $late]
}
close $clocks_file

set sdc_file [open $::env(READBACK_SDC)]
set moved 0
foreach line [split [read $sdc_file] \n] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load) } $line]} {
    eval $line
  } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$} \
      $line -> direction value clock side port]} {
    lassign [dict get $arrivals $clock] early late
    if {$direction eq "input"} {
      set delay [expr {$value + ($side eq "max" ? $late : $early)}]
    } else {
      set delay [expr {$value - ($side eq "max" ? $early : $late)}]
    }
    set_${direction}_delay $delay -clock $clock -$side -add_delay [get_ports $port]
    incr moved
  }
}
close $sdc_file
puts "figure port_delays $moved"

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# Input hold with an ideal input edge first, from the view as it stands without a driver. It is
# judged where READBACK_IDEAL_EDGE is "judge" and reported otherwise.
set path [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -sort_by_slack] 0]
set slack [ns [$path slack]]
puts "figure input_hold_ideal_edge_slack_ns $slack from [get_full_name [get_property $path startpoint]]"
if {$slack < 0} {
  if {$::env(READBACK_IDEAL_EDGE) eq "judge"} {
    lappend faults "input hold with an ideal input edge $slack ns"
  } else {
    puts "readback note: input hold with an ideal input edge $slack ns (reported, not judged)"
  }
}

# The port budgets were closed with every input driven by a sg13g2_buf_4, which the views leave
# out so that the chip counts its own drivers. The rest is judged with that driver, as in
# sign-off.
read_liberty $::env(READBACK_DRIVER_LIB)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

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
  set slack [ns [$path slack]]
  puts "figure ${kind}_slack_ns $slack"
  if {$slack < 0} {
    lappend faults "$kind slack $slack ns"
  }
}
set latest {0 {}}
foreach port [all_outputs] {
  set path [lindex [find_timing_paths -to $port -path_delay max] 0]
  if {$path ne {} && [$path data_arrival_time] > [lindex $latest 0]} {
    set latest [list [$path data_arrival_time] [get_full_name $port]]
  }
}
puts "figure clock_to_output_ns [ns [lindex $latest 0]] at [lindex $latest 1]"
report_checks -path_delay min -from [all_inputs -no_clocks] -digits 4
report_checks -path_delay max -to [all_outputs] -digits 4
log_begin $work/period_$corner.log
report_check_types -min_period -verbose
log_end
set period_log [open $work/period_$corner.log]
if {[regexp -line {^\s*(-?[0-9.]+)\s+slack \((\w+)\)} [read $period_log] -> slack verdict]} {
  puts "figure min_period_slack_ns $slack"
  if {$verdict ne "MET"} {
    lappend faults "clock period below the view's minimum period, slack $slack ns"
  }
}
close $period_log

# clock pins as the view gives them, at the smallest input slew
set liberty [open $::env(READBACK_LIB)]
set text [read $liberty]
close $liberty
foreach clock {clk ahb_clk} {
  set start [string first "pin(\"$clock\")" $text]
  set group [string range $text $start [string first "\n    pin(" $text [expr {$start + 1}]]]
  foreach kind {minimum_period min_clock_tree_path max_clock_tree_path} {
    if {[regexp "timing_type : $kind;\[^v\]*values\\(\"(\[0-9.\]+)" $group -> value]} {
      puts "figure ${kind}_${clock}_ns $value"
    } else {
      lappend faults "no $kind on $clock"
    }
  }
}

if {[llength $faults]} {
  foreach fault $faults { puts "readback fault: $fault" }
  exit 1
}
puts "readback: Liberty view read and timed at $corner"
