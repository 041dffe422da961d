# State of a database for the ECO comparison: one line for each instance
# (master, place, orientation) and one for each signal net (its pins sorted,
# and its wire's entry count and a checksum of its entries' opcodes and
# data). Wires are compared by these two figures. Fields are separated by '|'.
read_db $::env(STATE_DB)
set block [ord::get_db_block]
set handle [open $::env(STATE_OUT) w]
foreach inst [$block getInsts] {
  puts $handle [join [list I [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] |]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set figures none
  } else {
    set count [$wire length]
    set sum 0
    for {set index 0} {$index < $count} {incr index} {
      set sum [expr {($sum * 31 + [$wire getOpcode $index] * 1000003 + [$wire getData $index]) % 2147483647}]
    }
    set figures "$count $sum"
  }
  # Nets named as an instance are written under the name that the ECO's
  # extraction gives them (rename_instance_nets in flow/parasitics.tcl).
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    append name _net
  }
  puts $handle [join [list N $name [join [lsort $pins] " "] $figures] |]
}
close $handle
