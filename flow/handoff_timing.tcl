# Liberty view of the routed block at one corner, or the constraints as the chip reads them
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# The written constraints hold the port budgets as numbers against the routed tree, so the
# chip reads them without the sign-off helper that the SDC sources.
if {[info exists ::env(HANDOFF_CONSTRAINTS)]} {
  write_sdc $::env(HANDOFF_CONSTRAINTS)
}

# timing model
if {![info exists ::env(HANDOFF_MODEL)]} {
  exit
}
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name track_fitter \
  $::env(HANDOFF_MODEL)

# each port's clock, as the model relates its arcs
set model [open $::env(HANDOFF_MODEL)]
set related {}
set pin ""
foreach line [split [read $model] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {related_pin : "([^"]+)"} $line -> clock] && $clock ne $pin} {
    dict set related $pin $clock
  }
}
close $model

# The model's load axis starts at the output pin's own capacitance, so the outputs are timed
# without the SDC's external load to compare each arc with the model at its first entry.
set_load 0 [all_outputs]

# The budgets count from a reference register's clock arrival, which the derates move too.
# Each port gets a delay of 0 from the bare clock edge instead, so that the difference below
# holds only the block's own paths.
dict for {name clock} $related {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

proc port_paths {related state} {
  set rows {}
  dict for {name clock} $related {
    set port [get_ports $name]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach side {max min} {
      foreach edge {rise fall} {
        if {$input} {
          set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side]
        } else {
          set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side]
        }
        if {![llength $ends]} {
          continue
        }
        # A bound without clock latency (rst_n) is met by the pin's path and the check alone.
        set end [lindex $ends 0]
        set bound [expr {[$end is_path_delay] && [$end target_clk_delay] == 0}]
        lappend rows [list $state $name $clock $side $edge [$end slack] [$end data_arrival_time] \
          [$end check_role] [$end margin] $bound [$end target_clk_delay]]
      }
    }
  }
  return $rows
}

# earliest and latest arrival at the register clock pins, as the clock tree arcs carry them
proc tree_paths {state} {
  sta::redirect_string_begin
  report_clock_latency -digits 6
  set report [sta::redirect_string_end]
  set rows {}
  set clock ""
  set edge ""
  foreach line [split $report \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      continue
    }
    if {[regexp {^(rise|fall) -> } $line -> edge]} {
      continue
    }
    if {[regexp {^\s*(\S+)\s+(\S+)\s+latency$} $line -> early late]} {
      lappend rows [list $state $clock $clock min $edge - [expr {$early * 1e-9}] "clock tree" 0 0 -]
      lappend rows [list $state $clock $clock max $edge - [expr {$late * 1e-9}] "clock tree" 0 0 -]
    }
  }
  return $rows
}

# every port timed with the derates of the SDC, then without any
set rows [port_paths $related derated]
lappend rows {*}[tree_paths derated]

# Under test_mode a latency-free bound (rst_n) reaches every register's clear, not just the
# synchronizer. The one view serves both modes, so its arc takes the longer of the two.
set bounds {}
foreach row $rows {
  if {[lindex $row 9]} {
    dict set bounds [lindex $row 1] [dict get $related [lindex $row 1]]
  }
}
set_case_analysis 1 [get_ports test_mode]
lappend rows {*}[port_paths $bounds shift]
set_case_analysis 0 [get_ports test_mode]

unset_timing_derate
lappend rows {*}[port_paths $related underated]
lappend rows {*}[tree_paths underated]

set table [open $::env(HANDOFF_DERATES) w]
puts $table [join {state port clock side edge slack arrival check margin bound latency} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table

# Input drivers. The chip's driver into the view's lumped pin is matched to its delay into the
# real net here, without derates, for the pin's smallest capacitance. Every input gets a delay
# from a virtual clock, and test_mode is let go, so that each has a path out.
if {![info exists ::env(HANDOFF_DRIVERS)]} {
  exit
}
unset_case_analysis [get_ports {test_mode scan_en}]
create_clock -name input_driver -period 10
set_input_delay 0 -clock input_driver [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# The driver's delay stands on the port's own line of a report. A clock port shows it in the
# expanded clock path, on the rising edge only.
proc driver_line {report name} {
  set pattern "\\n\\s*(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+\\S+\\s+\\S\\s+[string map {[ \\[ ] \\]} $name] \\(in\\)"
  if {[regexp $pattern $report -> capacitance slew delay]} {
    return [list $delay $slew $capacitance]
  }
  return {}
}

set table [open $::env(HANDOFF_DRIVERS) w]
puts $table [join {port edge delay slew capacitance} \t]
foreach port [all_inputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    sta::redirect_string_begin
    report_checks -${edge}_from $port -path_delay min -unconstrained -fields {slew cap} -digits 6
    set found [driver_line [sta::redirect_string_end] $name]
    set clock [get_clocks -quiet $name]
    if {![llength $found] && $edge eq "rise" && [llength $clock]} {
      sta::redirect_string_begin
      report_checks -to $clock -path_delay min -format full_clock_expanded -fields {slew cap} -digits 6
      set found [driver_line [sta::redirect_string_end] $name]
    }
    if {![llength $found]} {
      set found {- - -}
    }
    puts $table [join [list $name $edge {*}$found] \t]
  }
}
close $table
