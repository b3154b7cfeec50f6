# Worst slack of each interface's port budget, one mode at one corner of the routed layout
foreach library $::env(PORT_LIBS) {
  read_liberty $library
}
read_verilog $::env(PORT_NETLIST)
link_design track_fitter
read_spef $::env(PORT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)

# The SDC counts the budgets from the register nearest this layout's mean clock arrival.
# PORT_ARRIVAL, in groups of mode, clock, corner and arrival (ns), gives another arrival for this
# session's mode and corner, and each port path's slack moves by its difference from the mean,
# with the reference register's on-chip variation kept. The mean measured here counts the SRAMs'
# clock pins, which sign-off's figure leaves out: on release 1.2's layout it is 1.9 ps below
# sign-off's clk arrival at the slow corner, so that layout's slacks move by 1.9 ps at its own
# sign-off arrivals.
set moved {}
set notes {}
if {[info exists ::env(PORT_ARRIVAL)] && $::env(PORT_ARRIVAL) ne ""} {
  foreach {mode clock corner arrival} $::env(PORT_ARRIVAL) {
    if {$mode eq $::env(PORT_MODE) && $corner eq $::env(PORT_CORNER)} {
      dict set moved $clock [list $arrival [mean_clock_arrival $clock]]
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $moved $name]} {
      error "PORT_ARRIVAL gives no arrival of $name for $::env(PORT_MODE) at $::env(PORT_CORNER)"
    }
    lassign [dict get $moved $name] arrival mean
    lappend notes [format "# arrival %s %s %s %.6f own mean %.6f" \
      $::env(PORT_MODE) $::env(PORT_CORNER) $name $arrival $mean]
  }
}

# A later arrival delays the data at an input port and the capture at an output port.
proc moved_slack {path check} {
  set change 0.0
  foreach {end sign} {start -1 end 1} {
    if {![[get_property $path ${end}point] is_top_level_port]} continue
    set clock [get_name [get_property $path ${end}point_clock]]
    lassign [dict get $::moved $clock] arrival mean
    set change [expr {$change + $sign * ($arrival - $mean)}]
  }
  if {$check eq "hold"} {
    set change [expr {-$change}]
  }
  format %.6f [expr {[get_property $path slack] + $change}]
}

# interfaces by the port prefixes of the sign-off limits
set interfaces {
  hit      {hit*}
  track    {track_*}
  result   {result_*}
  daq_in   {daq_in*}
  daq_out  {daq_out*}
  ahb      {ahb_h*}
}

# Inputs are timed to the registers they reach and outputs from the registers that drive them.
# An interface whose ports start or end no path gets "none", which the target check fails.
set out [open $::env(PORT_OUT) w]
foreach note $notes {
  puts $out $note
}
foreach {check delay} {setup max hold min} {
  foreach {interface patterns} $interfaces {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }

    # A search frees the paths of the one before, so each is read at once.
    set worst ""
    foreach {side ports} [list -from $inputs -to $outputs] {
      if {![llength $ports]} continue
      foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} continue
        if {[dict size $moved]} {
          set slack [moved_slack $path $check]
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    if {$worst eq ""} {
      set worst {none - -}
    }
    puts $out [join [list $::env(PORT_MODE) $::env(PORT_CORNER) $check $interface {*}$worst] \t]
  }
}
close $out
