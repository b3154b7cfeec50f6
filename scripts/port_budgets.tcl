# Worst slack of each interface's port budget, one mode at one corner of the routed layout
foreach library $::env(PORT_LIBS) {
  read_liberty $library
}
read_verilog $::env(PORT_NETLIST)
link_design track_fitter
read_spef $::env(PORT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)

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
