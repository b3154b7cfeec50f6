# Turns one output port of a flat netlist into a plain wire: tclsh tools/drop_output.tcl IN OUT PORT
lassign $argv source target port

set handle [open $source]
set text [read $handle]
close $handle

# port list of the module header
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> ports]} {
  error "drop_output: no module header in $source"
}
lassign $ports first last
set names [lmap name [split [string range $text $first $last] ,] {string trim $name}]
if {$port ni $names} {
  error "drop_output: $port is not a port of $source"
}
set names [lsearch -all -inline -not -exact $names $port]
set text [string replace $text $first $last [join $names {, }]]

# its declaration
set pattern "^(\\s*)output(\\s+\\\[\\d+:\\d+\\\])?\\s+$port\\s*;"
if {[regsub -line $pattern $text "\\1wire\\2 $port;" text] != 1} {
  error "drop_output: no single output declaration of $port in $source"
}

set handle [open $target w]
puts -nonewline $handle $text
close $handle
