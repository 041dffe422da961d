# Regions of the floorplan, found from the placed macros, in database units.
proc macro_box {master {pattern .}} {
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![regexp $pattern [$inst getName]]} {
      continue
    }
    set bbox [$inst getBBox]
    set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box eq {}} {
      set box $corners
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$bbox xMin])}] [expr {min($y1, [$bbox yMin])}] \
        [expr {max($x2, [$bbox xMax])}] [expr {max($y2, [$bbox yMax])}]]
    }
  }
  return $box
}

proc floorplan_regions {} {
  set block [ord::get_db_block]
  set halo [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set core [$block getCoreArea]
  lassign [macro_box fakeram_256x64] band_left - band_right band_top
  lassign [macro_box fakeram7_64x256 {dma[01]}] - west_bottom west_right -
  lassign [macro_box fakeram7_64x256 {mtx|vec}] east_left east_bottom - -
  set strip_bottom [expr {$band_top + $halo}]
  set strip_top [expr {min($west_bottom, $east_bottom) - $halo}]
  set center_left [expr {$west_right + $halo}]
  set center_right [expr {$east_left - $halo}]
  return [dict create \
    west_column [list [$core xMin] [$core yMin] [expr {$band_left - $halo}] $strip_bottom] \
    east_column [list [expr {$band_right + $halo}] [$core yMin] [$core xMax] $strip_bottom] \
    west_address_units [list [$core xMin] $strip_bottom $center_left $strip_top] \
    east_address_units [list $center_right $strip_bottom [$core xMax] $strip_top] \
    crossbar_line_queue [list $center_left $strip_bottom $center_right $strip_top] \
    center [list $center_left $strip_top $center_right [$core yMax]]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

# Cell area in each region over the area that macros, their halos and hard
# blockages leave in it. Taps and endcaps count as cells. Synthesis keeps
# the unit's name on flops only, so the units are ranked by flop count.
proc report_regions {file} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {2 * $dbu}]
  set regions [floorplan_regions]
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set bbox [$inst getBBox]
      lappend taken [list [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] \
        [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set bbox [$blockage getBBox]
      lappend taken [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }

  set handle [open $file w]
  puts $handle [format "%-20s %9s %9s %6s  %s" region cells_um2 free_um2 util "flops by unit"]
  dict for {name box} $regions {
    lassign $box x1 y1 x2 y2
    set free [overlap $box $box]
    foreach other $taken {
      set free [expr {$free - [overlap $box $other]}]
    }
    set area 0.0
    set units {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      set x [expr {$x + [$master getWidth] / 2}]
      set y [expr {$y + [$master getHeight] / 2}]
      if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} {
        continue
      }
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      if {[string match SDFH* [$master getName]]} {
        set unit [lindex [split [$inst getName] .] 0]
        if {![string match u_* $unit]} {
          set unit top
        }
        dict incr units $unit
      }
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $units]
    set largest {}
    foreach {unit count} [lrange $ranked 0 7] {
      lappend largest "$unit $count"
    }
    puts $handle [format "%-20s %9.0f %9.0f %5.1f%%  %s" $name [expr {$area / $dbu / $dbu}] \
      [expr {$free / $dbu / $dbu}] [expr {100.0 * $area / max($free, 1.0)}] [join $largest ", "]]
  }

  puts $handle ""
  report_channels $handle
  close $handle
}

# Nets of each descriptor pair against the vertical tracks of the channel
# between its macros on M3, M5 and M7, less the tracks under power straps.
proc report_channels {handle} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  puts $handle [format "%-8s %6s %6s %6s %6s %6s" channel nets M3 M5 M7 tracks]
  foreach {name pattern} {west {dma[01]} east {mtx|vec}} {
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [regexp $pattern [$inst getName]]} {
        lappend macros $inst
      }
    }
    set boxes [lsort -integer -index 0 [lmap inst $macros {
      set bbox [$inst getBBox]
      list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
    }]]
    set x1 [lindex $boxes 0 2]
    set x2 [lindex $boxes 1 0]
    set y1 [lindex $boxes 0 1]
    set y2 [lindex $boxes 0 3]

    # Write-data bits that are tied low are left out: their tie cells sit
    # at the pins and their wires do not leave the channel.
    set nets {}
    foreach inst $macros {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set tied 0
        foreach other [$net getITerms] {
          if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
            set tied 1
          }
        }
        if {!$tied} {
          dict set nets [$net getName] 1
        }
      }
    }

    set straps {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          set layer [$wire getTechLayer]
          if {$layer ne "NULL" && [$wire xMax] > $x1 && [$wire xMin] < $x2 \
              && [$wire yMax] > $y1 && [$wire yMin] < $y2} {
            dict lappend straps [$layer getName] [list [$wire xMin] [$wire xMax]]
          }
        }
      }
    }

    set counts {}
    set total 0
    # A track within one pitch of a strap's edge is taken by the strap too.
    foreach layer_name {M3 M5 M7} {
      set layer [$tech findLayer $layer_name]
      set pitch [$layer getPitch]
      set grid [$block findTrackGrid $layer]
      set spans [expr {[dict exists $straps $layer_name] ? [dict get $straps $layer_name] : {}}]
      set free 0
      foreach x [$grid getGridX] {
        if {$x <= $x1 || $x >= $x2} {
          continue
        }
        set covered 0
        foreach span $spans {
          if {[lindex $span 0] - $pitch < $x && [lindex $span 1] + $pitch > $x} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          incr free
        }
      }
      lappend counts $free
      incr total $free
    }
    puts $handle [format "%-8s %6d %6d %6d %6d %6d" $name [dict size $nets] {*}$counts $total]
  }
}
