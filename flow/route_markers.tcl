source flow/common.tcl
source flow/$design/regions.tcl

# ROUTER MARKERS BY PLACE
# Sorts the markers of a detailed-route report (detailed_route -output_drc)
# by the floorplan region that holds each marker's centre, by layer and by
# type. A marker within 2 um of a macro's outline counts as "macro edge",
# one over a macro as "over macro", and one in none of the regions (the
# bank band's channels) as "other". A line that the sort does not know stops
# it with an error.
read_libraries
read_db $::env(MARKER_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set regions [floorplan_regions]
set edge [expr {2 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bbox [$inst getBBox]
    lappend macros [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
}

proc marker_place {x y} {
  foreach box $::macros {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return "over macro"
    }
    if {$x >= $x1 - $::edge && $x <= $x2 + $::edge && $y >= $y1 - $::edge && $y <= $y2 + $::edge} {
      return "macro edge"
    }
  }
  dict for {name box} $::regions {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $name
    }
  }
  return other
}

set handle [open $::env(MARKER_REPORT) r]
set type ""
set total 0
set by_place [dict create]
set by_place_layer [dict create]
set by_type_layer [dict create]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line - type]} {
    continue
  }
  if {[regexp {^\s*srcs:} $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)\s*$} \
         $line - x1 y1 x2 y2 layer]} {
    if {$type eq ""} {
      utl::error FLW 50 "Marker report line $number: a box without a violation type."
    }
    set place [marker_place [expr {round(($x1 + $x2) / 2 * $dbu)}] [expr {round(($y1 + $y2) / 2 * $dbu)}]]
    dict incr by_place $place
    dict incr by_place_layer "$place|$layer"
    dict incr by_type_layer "$type|$layer"
    incr total
    set type ""
    continue
  }
  utl::error FLW 51 "Marker report line $number not understood: $line"
}
close $handle

set out [open $::env(MARKER_OUT) w]
puts $out "markers $total in $::env(MARKER_REPORT) on $::env(MARKER_DB)"
puts $out ""
set layers [lsort -unique [lmap key [dict keys $by_place_layer] { lindex [split $key |] 1 }]]
puts $out [format "%-20s %7s %s" place total [join [lmap layer $layers { format %6s $layer }] ""]]
foreach place [concat [dict keys $regions] {"macro edge" "over macro" other}] {
  set count [expr {[dict exists $by_place $place] ? [dict get $by_place $place] : 0}]
  set row [lmap layer $layers {
    format %6d [expr {[dict exists $by_place_layer "$place|$layer"] ? [dict get $by_place_layer "$place|$layer"] : 0}]
  }]
  puts $out [format "%-20s %7d %s" $place $count [join $row ""]]
}
puts $out ""
puts $out [format "%-20s %7s" "type|layer" markers]
foreach {key count} [lsort -integer -decreasing -stride 2 -index 1 $by_type_layer] {
  puts $out [format "%-20s %7d" $key $count]
}
close $out
