# Synthesis of the track fitter: gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC
lassign $argv out_dir file_list sdc_file

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

# libraries, slow corner, macros last
read_liberty $cells_lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# wires from the process rather than the wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Barred cells. The design holds no latch, no three-state bus and no clock gate of its own
# making, so latches, three-state drivers and the gate without a test input are barred and a
# slip in the RTL stops the run instead. Delay cells and the bus keeper are left to hold repair.
set_dont_use {
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_lgcp_1
  sg13g2_dlygate4sd*
  sg13g2_sighold
}

set_thread_count 8

# Registers keep their names, are never joined or dropped as constant, and store the value of
# the source, so that the equivalence check and the later scan swap pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources in compile order
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  lappend sources $line
}
close $handle
# Unpacked arrays are named by flat bit (fit_z[47], not fit_z[3][11]) as the RTL reader of the
# sign-off checks names them, so that every register finds its partner there. A register that
# drives a module's output then takes the port's name (u_regs.response_data).
read_rtl -arrays bits -top track_fitter {*}$sources

# functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Each flop becomes a scan flop after this run (below), whose scan multiplexer costs about
# 0.2 ns on every path into a register at the slow corner. We reserve that time here.
set_path_margin 0.2 -to [all_registers -data_pins]

# Instantiated clock gates stay even where their enable is constant.
set clock_gates {}
foreach cell [get_cells -hierarchical *.u_cell] {
  if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} { lappend clock_gates $cell }
}
set_dont_touch $clock_gates

synthesize -stages $out_dir/stages
write_netlist $out_dir/track_fitter.plain.v
write_register_record $out_dir/registers.tsv

# Scan swap. gatesyn maps registers to plain flops only, so each flop is replaced by its scan
# twin, with the same pins and the scan enable and scan data tied low until the chains are
# stitched. One tie cell serves four flops, which keeps its fanout at eight.
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set handle [open $out_dir/track_fitter.plain.v]
set lines [split [read $handle] \n]
close $handle

set swapped {}
set flops 0
foreach line $lines {
  if {[regexp {^(\s*)(sg13g2_\w+)(\s+\S+\s*\(\s*)$} $line -> indent cell rest] && [dict exists $scan_twin $cell]} {
    set tie scan_tie_[expr {$flops / 4}]
    lappend swapped "$indent[dict get $scan_twin $cell]$rest" "    .SCE($tie)," "    .SCD($tie),"
    incr flops
    continue
  }
  if {[regexp {^(\s*)(sg13g2_s?df\w+)\s} $line -> indent cell] && ![string match sg13g2_sdf* $cell]} {
    error "scan swap: no scan twin for $cell"
  }
  lappend swapped $line
}
set ties [expr {($flops + 3) / 4}]

set declarations {}
set instances {}
for {set index 0} {$index < $ties} {incr index} {
  lappend declarations "  wire scan_tie_$index;"
  lappend instances "  sg13g2_tielo u_scan_tie_$index (" "    .L_LO(scan_tie_$index)" "  );"
}
set first_wire [lsearch -regexp $swapped {^\s*wire\s}]
set last [lsearch -exact $swapped endmodule]
if {$first_wire < 0 || $last < 0 || [lsearch -exact [lrange $swapped $last+1 end] endmodule] >= 0} {
  error "scan swap: netlist is not one flat module"
}
set swapped [concat [lrange $swapped 0 $last-1] $instances [lrange $swapped $last end]]
set swapped [linsert $swapped $first_wire {*}$declarations]

set handle [open $out_dir/track_fitter.v w]
puts -nonewline $handle [join $swapped \n]
close $handle
puts "scan swap: $flops flops, $ties tie cells"
