# Clock arrival and hold at the macros, for the clock tree and final reports

# Mean rise arrival over the macros' clock pins, midway between early and late as for the
# registers' mean.
proc macro_clock_arrival {pins scene} {
  set total 0.0
  foreach pin $pins {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "macro clock: no rise arrival at [get_full_name $pin] in $scene"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  expr {$total / [llength $pins]}
}

proc macro_branch_offset {pins scene} {
  expr {[mean_clock_arrival clk $scene] - [macro_clock_arrival $pins $scene]}
}

# Hold slack at every timed input pin of every macro, at the slow and fast corners, as a
# table with one line a pin and the worst of each macro at its end.
proc macro_hold_table {block file} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set name [[$iterm getMTerm] getName]
      if {$name eq "A_CLK"} continue
      lappend pins [$inst getName]/$name
    }
  }

  set slack {}
  foreach scene {slow fast} {
    sta::redirect_string_begin
    report_checks -path_delay min -to [get_pins $pins] -scenes $scene -format end \
      -group_path_count [llength $pins] -endpoint_path_count 1 -digits 3 -no_line_splits
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S+/\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> pin value]} {
        dict set slack $pin $scene $value
      }
    }
  }

  set out [open $file w]
  puts $out "pin\tslow_ns\tfast_ns"
  set worst {}
  set untimed 0
  foreach pin $pins {
    if {![dict exists $slack $pin]} {
      incr untimed
      continue
    }
    set row [list $pin]
    set macro [file dirname $pin]
    foreach scene {slow fast} {
      if {[dict exists $slack $pin $scene]} {
        set value [dict get $slack $pin $scene]
      } else {
        set value -
      }
      lappend row $value
      if {$value ne "-" && (![dict exists $worst $macro $scene]
                            || $value < [dict get $worst $macro $scene])} {
        dict set worst $macro $scene $value
      }
    }
    puts $out [join $row "\t"]
  }
  puts $out ""
  puts $out "macro\tworst_slow_ns\tworst_fast_ns"
  dict for {macro corners} $worst {
    puts $out [join [list $macro [dict get $corners slow] [dict get $corners fast]] "\t"]
  }
  puts $out "# [expr {[llength $pins] - $untimed}] timed input pins, $untimed tied or untimed"
  close $out
}
