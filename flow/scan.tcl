# ASAP7 has no scan twin of DFFHQx4, and its SDFH cells have QN only, so
# synthesis maps to DFFHQN and each DFFHQNxN is replaced here by SDFHxN with
# the same D, CLK and QN nets. With SE low the two cells compute the same QN.
# The swap is done by hand because scan_replace crashes on this kit and odb
# refuses to swap masters whose pins differ. SI and SE stay open until the
# chains are stitched on the placed cells.
proc scan_replace_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    $inst rename ${name}_unscanned
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    incr count
  }
  utl::report "Replaced $count flops by scan flops."
}

# Each chain takes an equal share of the scan flops, sliced by x, so that
# chain i sits above its pins on the south edge. Within a slice the flops are
# cut into an even number of columns that are walked up and down in turn, so
# every chain starts and ends at the south edge. Runs of flops along a chain
# share one scan enable buffer.
proc scan_stitch {chains columns} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set slice [lrange $flops $first $last]
    set size [llength $slice]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set part [lrange $slice [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
      if {$column % 2 == 0} {
        lappend order {*}[lsort -integer -index 1 $part]
      } else {
        lappend order {*}[lsort -integer -decreasing -index 1 $part]
      }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    foreach flop $order {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_scan_out $scan_out $previous
    scan_enable_buffers $chain [lmap flop $order { lindex $flop 2 }]
    utl::report "Scan chain $chain: $size flops."
  }
}

# One net from scan_en to 14,000 SE pins held repair_design for more than
# 25 minutes, so every 32 flops along a chain get a buffer of their own at
# their centre. repair_design buffers the few hundred loads left on scan_en.
proc scan_enable_buffers {chain flops} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_[lindex $::vt_flavors 0]]
  set group_size 32
  for {set first 0} {$first < [llength $flops]} {incr first $group_size} {
    set group [lrange $flops $first [expr {$first + $group_size - 1}]]
    set name scan_enable_${chain}_[expr {$first / $group_size}]
    set net [odb::dbNet_create $block $name]
    set inst [odb::dbInst_create $block $buffer $name]
    [$inst findITerm A] connect $scan_enable
    [$inst findITerm Y] connect $net
    set x 0
    set y 0
    foreach flop $group {
      [$flop findITerm SE] connect $net
      lassign [$flop getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
  }
}

# The RTL ties each scan output low. The port joins the net of the last
# flop's QN, and the tie cell, with any buffer that synthesis put after it,
# goes. The placement stage buffers the port.
proc connect_scan_out {port net} {
  set old [$port getNet]
  $port connect $net
  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set inst [[lindex [$old getITerms] 0] getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master_name]} {
      break
    }
    set next NULL
    if {[string match BUF* $master_name]} {
      set next [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $next
  }
}
