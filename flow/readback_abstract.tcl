# Hand-off LEF abstract read back into the layout tool
read_lef $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_LEF)

set master [[ord::get_db] findMaster track_fitter]
if {$master eq "NULL"} {
  puts "readback fault: no macro track_fitter in $::env(READBACK_LEF)"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts "figure class [$master getType]"
puts "figure size_um [format {%.2f %.2f} $width $height]"

# pins, one line a shape, with the edge that the shape touches
set pins [open $::env(READBACK_PINS) w]
puts $pins "pin,direction,use,layer,edge,x_um,y_um"
set signal_pins 0
set pin_sides {}
set supply_shapes {}
foreach terminal [$master getMTerms] {
  set use [$terminal getSigType]
  if {$use in {POWER GROUND}} {
    set name [$terminal getName]
  } else {
    incr signal_pins
  }
  foreach pin [$terminal getMPins] {
    foreach shape [$pin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      set x_low [expr {[$shape xMin] / double($dbu)}]
      set x_high [expr {[$shape xMax] / double($dbu)}]
      set y_low [expr {[$shape yMin] / double($dbu)}]
      set y_high [expr {[$shape yMax] / double($dbu)}]
      if {$y_high >= $height} {
        set edge north
      } elseif {$y_low <= 0} {
        set edge south
      } elseif {$x_low <= 0} {
        set edge west
      } elseif {$x_high >= $width} {
        set edge east
      } else {
        set edge inside
      }
      if {$use in {POWER GROUND}} {
        dict lappend supply_shapes "$name $layer" [format {%.2f %.2f} $x_low $x_high]
      } else {
        dict incr pin_sides "$edge $layer"
      }
      puts $pins [format {%s,%s,%s,%s,%s,%.3f,%.3f} [$terminal getName] [$terminal getIoType] \
        $use $layer $edge [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
    }
  }
}
close $pins
puts "figure signal_pins $signal_pins"
dict for {side count} $pin_sides {
  puts "figure pin_shapes $side $count"
}
dict for {key shapes} $supply_shapes {
  puts "figure supply_shapes $key [llength $shapes], x from [lindex [lsort -real -index 0 $shapes] 0 0] to [lindex [lsort -real -index 1 $shapes] end 1] um"
}

# layers that the abstract closes for the chip's routing
set obstruction_layers {}
foreach shape [$master getObstructions] {
  dict incr obstruction_layers [[$shape getTechLayer] getName]
}
dict for {layer count} $obstruction_layers {
  puts "figure obstruction $layer $count"
}
