# Prints the [power] sources of signoff/seq.toml: the tile's bumps over the
# block, each rail on a 50 um grid and the two rails staggered by 25 um, with
# a 16 um pad. Each pad feeds the block's M9 straps of its rail that run
# under it, at three points along each strap.
# Usage: openroad -exit flow/power_sources.tcl with SOURCES_DB set.
read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

set pitch 50.0
set pad 16.0
set origin(VDD) 12.5
set origin(VSS) 37.5

foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {
          expr {double($value) / $dbu}
        }]
      }
    }
  }
  set points {}
  for {set bump_x $origin($net_name)} {$bump_x < $width} {set bump_x [expr {$bump_x + $pitch}]} {
    for {set bump_y $origin($net_name)} {$bump_y < $height} {set bump_y [expr {$bump_y + $pitch}]} {
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        if {$x2 < $bump_x - $pad / 2 || $x1 > $bump_x + $pad / 2} {
          continue
        }
        set x [expr {($x1 + $x2) / 2}]
        foreach offset {-6.0 0.0 6.0} {
          set y [expr {$bump_y + $offset}]
          if {$y >= $y1 && $y <= $y2} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
          }
        }
      }
    }
  }
  puts "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
