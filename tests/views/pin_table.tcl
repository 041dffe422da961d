#!/usr/bin/env tclsh
# Usage: tclsh tests/views/pin_table.tcl LEF

lassign $argv lef
if {$lef eq "" || ![file readable $lef]} {
  puts stderr "usage: pin_table.tcl LEF"
  exit 2
}

# READ ABSTRACT
set handle [open $lef r]
set text [read $handle]
close $handle
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> die_width die_height]} {
  puts stderr "pin_table: no SIZE in $lef"
  exit 1
}

set pin ""
set shapes [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    dict set shapes $pin {}
  } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> value]} {
    dict set direction $pin [string tolower $value]
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)} $line -> value]} {
    dict set use $pin $value
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> value]} {
    set layer $value
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    dict lappend shapes $pin [list $layer $x1 $y1 $x2 $y2]
  } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
    set pin ""
  } elseif {[regexp {^\s*OBS\b} $line]} {
    break
  }
}

# SIGNAL PINS
# A pin's edge is the die edge that its rectangle touches, and its position
# is the rectangle's centre along that edge, from the die's lower left
# corner.
proc pin_edge {x1 y1 x2 y2} {
  if {$x1 == 0} {
    return W
  }
  if {$x2 == $::die_width} {
    return E
  }
  if {$y1 == 0} {
    return S
  }
  if {$y2 == $::die_height} {
    return N
  }
  return ""
}

set groups [dict create]
set single {}
set sizes [dict create]
foreach name [dict keys $shapes] {
  if {[dict get $use $name] ne "SIGNAL"} {
    continue
  }
  set rects [dict get $shapes $name]
  if {[llength $rects] != 1} {
    puts stderr "pin_table: $name has [llength $rects] rectangles"
    exit 1
  }
  lassign [lindex $rects 0] layer x1 y1 x2 y2
  set edge [pin_edge $x1 $y1 $x2 $y2]
  if {$edge eq ""} {
    puts stderr "pin_table: $name touches no edge of the die"
    exit 1
  }
  set along [expr {$edge in {W E} ? ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}]
  dict set sizes $layer [format "%.3f x %.3f" [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  regsub {\[\d+\]$} $name {} group
  dict lappend groups [list $group [dict get $direction $name] $edge $layer] $along
  if {$edge eq "S"} {
    lappend single [list $name [dict get $direction $name] $layer $along]
  }
}

# TABLES
proc list_table {title header rows} {
  puts ".. list-table:: $title"
  puts "   :header-rows: 1"
  puts ""
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      puts [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  puts ""
}

set edge_order {N 0 W 1 E 2 S 3}
set rows {}
dict for {key positions} $groups {
  lassign $key group dir edge layer
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  lappend rows [list [dict get $edge_order $edge] $low \
    [list "``$group``" $dir $edge $layer [llength $positions] [format %.3f $low] [format %.3f $high]]]
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]
list_table "Signal pins by group" \
  {group direction edge layer pins "from (um)" "to (um)"} [lmap row $rows {lindex $row 2}]

set rows [lmap item [lsort -real -index 3 $single] {
  lassign $item name dir layer along
  list "``$name``" $dir $layer [format %.3f $along]
}]
list_table "South edge pins" {pin direction layer "x (um)"} $rows

# SUPPLY PINS
set rows {}
foreach net {VDD VSS} {
  set by_layer [dict create]
  foreach rect [dict get $shapes $net] {
    lassign $rect layer x1 y1 x2 y2
    dict lappend by_layer $layer [list $x1 $y1 $x2 $y2]
  }
  foreach layer [lsort [dict keys $by_layer]] {
    set rects [dict get $by_layer $layer]
    lassign [lindex $rects 0] x1 y1 x2 y2
    set vertical [expr {($y2 - $y1) > ($x2 - $x1)}]
    set centres [lsort -real [lmap rect $rects {
      lassign $rect x1 y1 x2 y2
      expr {$vertical ? ($x1 + $x2) / 2.0 : ($y1 + $y2) / 2.0}
    }]]
    set width [expr {$vertical ? $x2 - $x1 : $y2 - $y1}]
    set pitch [expr {[llength $centres] > 1 ? [lindex $centres 1] - [lindex $centres 0] : 0}]
    set extent [expr {$vertical ? "y $y1 to $y2" : "x $x1 to $x2"}]
    lappend rows [list $net $layer [expr {$vertical ? "north-south" : "east-west"}] [llength $rects] \
      [format %.3f $width] [format %.3f $pitch] [format %.3f [lindex $centres 0]] [format %.3f [lindex $centres end]] $extent]
  }
}
list_table "Supply pins" \
  {net layer direction straps "width (um)" "pitch (um)" "first centre (um)" "last centre (um)" "extent (um)"} $rows

set rows {}
dict for {layer size} $sizes {
  lappend rows [list $layer $size]
}
list_table "Signal pin shapes" {layer "width x height (um)"} $rows
puts "die $die_width x $die_height um, [llength [dict keys $shapes]] pins"
