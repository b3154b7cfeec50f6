# Arrival at each clock port itself, after the port's modelled driver and before its net, in a
# revision's signed-off netlist and extraction at one corner and mode. The sign-off reports print
# a port's line with its net's wire delay to the first load already added, so the context's typed
# clock references take the port's own arrival from here (scripts/clock_arrivals.py).
foreach library $::env(ARRIVAL_LIBS) {
  read_liberty $library
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design track_fitter
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)

# The launch edge's clock path of the latest (setup) and the earliest (hold) path captured by each
# clock starts at its port: its line is the one whose delay equals its time.
set out [open $::env(ARRIVAL_OUT) w]
puts $out [join {clock side arrival} \t]
foreach clock {clk ahb_clk} {
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -path_delay $side -to [get_clocks $clock] -format full_clock_expanded -digits 6
    set report [sta::redirect_string_end]
    set found 0
    foreach line [split $report \n] {
      if {[regexp "^\\s+(\\S+)\\s+(\\S+) \\^ $clock \\(in\\)\$" $line -> delay time] && $delay == $time} {
        puts $out [join [list $clock $side $delay] \t]
        incr found
      }
    }
    if {!$found} {
      puts stderr "no launch line at the $clock port in the $side path"
      close $out
      file delete $::env(ARRIVAL_OUT)
      exit 1
    }
  }
}
close $out
