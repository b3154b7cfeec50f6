# Context timed flat (block netlist and SPEF under u_fitter) or by the block's Liberty view
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
set flat [expr {$::env(FLAT_VIEW) eq ""}]
if {$flat} {
  read_verilog $::env(FLAT_BLOCK_NETLIST)
} else {
  read_liberty $::env(FLAT_VIEW)
}
read_verilog $::env(FLAT_CONTEXT_NETLIST)
link_design track_fitter_context

# parasitics
set out [open $::env(FLAT_OUT) w]
if {$flat} {
  read_spef -path u_fitter $::env(FLAT_BLOCK_SPEF)
  puts $out "source\tblock_spef\t$::env(FLAT_BLOCK_SPEF)"
}
if {$::env(FLAT_CONTEXT_SPEF) ne ""} {
  read_spef $::env(FLAT_CONTEXT_SPEF)
  puts $out "source\tcontext_spef\t$::env(FLAT_CONTEXT_SPEF)"
} else {
  puts $out "source\tcontext_spef\tnone"
}

# The block's port nets, joined to the context's side, since each SPEF alone leaves them open at
# the block's pins.
if {$flat} {
  read_spef $::env(FLAT_PORT_SPEF)
}
read_sdc $::env(FLAT_SDC)

# Drivers without parasitics: inside the block only those that drive nothing (spare cells) may
# be left, and in the context only the ports' own nets when no context SPEF is read.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp {Found (\d+) unannotated drivers\.\s+(.*)Found (\d+) partially} $annotation -> none list part]} {
  set block_loaded 0
  set context 0
  foreach name [split [string trim $list] \n] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string trim $name]]]
    if {[llength $pin] == 1 && [string match u_fitter/* [get_full_name $pin]]} {
      if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
        incr block_loaded
      }
    } else {
      incr context
    }
  }
  puts $out "annotation\tblock_unannotated_loaded_drivers\t$block_loaded"
  puts $out "annotation\tcontext_unannotated_drivers\t$context"
  puts $out "annotation\tpartially_annotated_drivers\t$part"
} else {
  puts $out "annotation\tunread\t[string map {\n { }} $annotation]"
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# worst check of every port and direction
set data_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set input [expr {[get_property $port direction] eq "input"}]
  foreach {direction side} {setup max hold min} {
    if {$input} {
      set ends [find_timing_paths -from $port -path_delay $side]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side]
    }
    if {![llength $ends]} {
      continue
    }
    set end [lindex $ends 0]
    set far [expr {$input ? [get_property $end endpoint] : [get_property $end startpoint]}]
    puts $out [join [list check $name $direction [$end check_role] [ns [$end slack]] [get_full_name $far]] \t]
    dict set data_ports $name $input
  }
}

if {!$flat} {
  close $out
  exit
}

# Registers on port paths: the block's flops that capture from an input port or launch to an
# output port. Macros and clock gates are no sinks of the tree.
set registers {}
dict for {name input} $data_ports {
  set port [get_ports $name]
  if {$input} {
    set ends [find_timing_paths -from $port -path_delay min -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay max -endpoint_path_count 1000 -unique_paths_to_endpoint]
  }
  foreach end $ends {
    if {$input} {
      set pin [get_property $end endpoint]
      set clock [get_property $end endpoint_clock]
    } else {
      set pin [get_property $end startpoint]
      set clock [get_property $end startpoint_clock]
    }
    set cell [$pin instance]
    if {![string match u_fitter/* [get_full_name $cell]] || $clock eq ""} continue
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate] || ![get_property $cell is_sequential]} continue
    foreach clock_pin [get_pins -of_objects $cell] {
      if {[get_property $clock_pin is_register_clock]} {
        dict set registers [get_full_name $clock_pin] [get_name $clock]
      }
    }
  }
}

# midway between the early and late arrival of the clock's rising edge at a pin
proc midway {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Mean arrival after the edge at the block's clock pin, taken at the clock buffer's output as
# the context's SDC takes its reference, against the typed figure
source context/clock_arrivals.tcl
foreach {clock buffer} {clk u_in_clk/X ahb_clk u_in_ahb_clk/X} {
  set origin [midway [get_pins $buffer] $clock]
  set times {}
  dict for {pin register_clock} $registers {
    if {$register_clock ne $clock} continue
    set time [midway [get_pins $pin] $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set typed [dict get $clock_arrival $::env(CONTEXT_REVISION) $::env(FLAT_MODE) $::env(SIGNOFF_CORNER) $clock]
  if {$origin eq "" || ![llength $times]} {
    puts $out [join [list arrival $clock none $typed 0] \t]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $origin}]
  puts $out [join [list arrival $clock [format %.4f $mean] $typed [llength $times]] \t]
}
close $out
