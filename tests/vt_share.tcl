#!/usr/bin/env tclsh
# Usage: tclsh tests/vt_share.tcl NETLIST [LIMIT_PERCENT]

lassign $argv netlist limit
if {$limit eq ""} {
  set limit 32.0
}
if {$netlist eq "" || ![string is double -strict $limit]} {
  puts stderr "usage: vt_share.tcl NETLIST \[LIMIT_PERCENT\]"
  exit 2
}
if {![file readable $netlist]} {
  puts "vt-check: FAIL, no netlist at $netlist"
  exit 1
}

# COUNT INSTANCES
# A statement that opens with a master and an instance name and then a
# parenthesis is an instance. Kit cells end in _R, _L or _SL, and any other
# master is a macro.
proc count_masters {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  set keywords {module input output inout wire reg assign supply0 supply1}
  set counts [dict create]
  foreach statement [split $text ";"] {
    set open [string first "(" $statement]
    if {$open < 0} {
      continue
    }
    set head [string trim [string range $statement 0 [expr {$open - 1}]]]
    if {[regexp {^(?:endmodule\s+)?([A-Za-z_]\w*)\s+\S+$} $head -> master] && $master ni $keywords} {
      dict incr counts $master
    }
  }
  return $counts
}

set cells 0
set slvt 0
set excluded 0
set macros 0
dict for {master count} [count_masters $netlist] {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    incr macros $count
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr excluded $count
  } else {
    incr cells $count
    if {$flavor eq "SL"} {
      incr slvt $count
    }
  }
}

# RESULT
if {$cells == 0} {
  puts "vt-check: FAIL, no standard cells in $netlist"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set summary [format "%d SLVT of %d standard cells, %.1f%% (limit %.1f%%), not counting %d tap and fill cells and %d macros" \
  $slvt $cells $share $limit $excluded $macros]
if {$share > $limit} {
  puts "vt-check: FAIL, $summary"
  exit 1
}
puts "vt-check: PASS, $summary"
