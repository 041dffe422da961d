# A stage's database read again from its DEF and route guides, so that the
# next stage starts from a database whose internal order follows those files
# alone, and not the order in which the earlier stages built it.
#
# Two builds of release 1.1 from empty folders gave databases with equal DEFs
# and equal route guides at global route, yet their detailed routes took
# different courses and ended with different layouts; the same databases read
# again from DEF and guides came out byte for byte equal (runs/33). This
# script is that reading, in two sessions:
#
#   CANON_MODE export: read CANON_SOURCE (a database), write CANON_PREFIX.def,
#     and, when CANON_GUIDES is 1, CANON_PREFIX.guides.txt, every route guide
#     with its layer, via layer, congestion and pin and jumper flags, which
#     the guide file of write_guides does not carry; then
#     CANON_PREFIX.keep.txt, a listing of what the DEF does not carry (block
#     properties, FIRM and LOCKED placement, dont_touch) and of every
#     instance, net and port.
#   CANON_MODE import: read the kit's LEFs and the DEF into a new database,
#     make the guides from their listing in its order, set again what the
#     listing names, list the new database the same way and fail on any line
#     that differs; then write CANON_TARGET.
#
# The listing holds for each instance its master, location, orientation,
# placement status, dont_touch, source and group; for each net its use, wire
# type, dont_touch, special flag, non-default rule, pin counts, and the
# counts of its guides, of its via guides and of those that reach a pin or
# are jumpers; for each port its net, direction, use and placement; and the
# counts of regions, groups, blockages, obstructions, rows and non-default
# rules.
source flow/common.tcl

set mode $::env(CANON_MODE)
set prefix $::env(CANON_PREFIX)
set guides [expr {[info exists ::env(CANON_GUIDES)] ? $::env(CANON_GUIDES) : 1}]
# Block properties that the flow stores and a later stage reads
# (flow/global_place.tcl, the floorplan check).
set kept_properties {start_cell_area_um2 start_free_area_um2 start_utilization_percent}

proc listing {block} {
  global kept_properties
  set lines {}
  foreach name $kept_properties {
    set property [odb::dbDoubleProperty_find $block $name]
    if {$property ne "NULL"} {
      lappend lines [format "property %s %.9g" $name [$property getValue]]
    }
  }
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    lappend lines [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch] [$inst getSourceType] \
      [expr {$group eq "NULL" ? "-" : [$group getName]}]]
  }
  foreach net [$block getNets] {
    set ndr [$net getNonDefaultRule]
    set guides [$net getGuides]
    set to_term 0
    set jumpers 0
    set vias 0
    foreach guide $guides {
      incr to_term [$guide isConnectedToTerm]
      incr jumpers [$guide isJumper]
      set via [$guide getViaLayer]
      if {$via ne "NULL" && $via ne [$guide getLayer]} {
        incr vias
      }
    }
    lappend lines [list net [$net getName] [$net getSigType] [$net getWireType] [$net isDoNotTouch] \
      [$net isSpecial] [expr {$ndr eq "NULL" ? "-" : [$ndr getName]}] \
      [llength [$net getITerms]] [llength [$net getBTerms]] [llength $guides] $vias $to_term $jumpers]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set pins {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pins [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      lappend pins [$pin getPlacementStatus]
    }
    lappend lines [list bterm [$bterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}] \
      [$bterm getIoType] [$bterm getSigType] {*}$pins]
  }
  lappend lines "count regions [llength [$block getRegions]]"
  lappend lines "count groups [llength [$block getGroups]]"
  lappend lines "count blockages [llength [$block getBlockages]]"
  lappend lines "count obstructions [llength [$block getObstructions]]"
  lappend lines "count rows [llength [$block getRows]]"
  lappend lines "count nondefault_rules [llength [$block getNonDefaultRules]]"
  return [lsort $lines]
}

proc write_lines {file lines} {
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
}

if {$mode eq "export"} {
  read_db $::env(CANON_SOURCE)
  set block [ord::get_db_block]
  write_def $prefix.def
  if {$guides} {
    # Each guide with its layer, its via layer, its congestion and its pin
    # and jumper flags, net by net in the database's order. The guide file
    # of write_guides holds the layer and the box only, and guides read from
    # it have no via layers and no flags, so the database that the detailed
    # route and the ECO rounds start from would not hold the guides that the
    # global route wrote (runs/34).
    set handle [open $prefix.guides.txt w]
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via [$guide getViaLayer]
        puts $handle [list [$net getName] [[$guide getLayer] getName] \
          [expr {$via eq "NULL" ? "-" : [$via getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
      }
    }
    close $handle
  }
  set lines [listing $block]
  write_lines $prefix.keep.txt $lines
  utl::info FLW 90 "Canonical export: [llength $lines] lines listed, $prefix.def written."
} elseif {$mode eq "import"} {
  foreach lef [lef_files] {
    read_lef $lef
  }
  read_def $prefix.def
  set block [ord::get_db_block]
  if {$guides} {
    set tech [[ord::get_db] getTech]
    set handle [open $prefix.guides.txt]
    set count 0
    while {[gets $handle line] >= 0} {
      lassign $line name layer via x1 y1 x2 y2 congested to_term jumper
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 99 "Canonical import: net $name of the guides is not in the DEF."
      }
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] \
        [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}] [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
      incr count
    }
    close $handle
    if {$count == 0} {
      utl::error FLW 100 "Canonical import: $prefix.guides.txt holds no guide."
    }
    utl::info FLW 101 "Canonical import: $count guides made from $prefix.guides.txt."
  }
  # The hash of the database as read, guides included, before anything else
  # is set again, is the figure to compare with another build's
  # (flow/build_record.sh lists the written database's).
  write_db $prefix.read.odb
  utl::info FLW 98 "Canonical import: database as read from DEF and guides, sha256\
    [string range [lindex [exec sha256sum $prefix.read.odb] 0] 0 15]."
  file delete $prefix.read.odb
  set handle [open $prefix.keep.txt]
  set expected [split [string trimright [read $handle] \n] \n]
  close $handle
  if {[llength $expected] == 0} {
    utl::error FLW 91 "Canonical import: $prefix.keep.txt lists nothing."
  }
  # What the DEF does not carry is set again from the listing. A status is
  # set before dont_touch, which bars changes to the instance.
  set restored 0
  foreach line $expected {
    switch -- [lindex $line 0] {
      property {
        lassign $line - name value
        odb::dbDoubleProperty_create $block $name $value
        incr restored
      }
      inst {
        lassign $line - name master x y orient status dont_touch
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          utl::error FLW 92 "Canonical import: instance $name is not in the DEF."
        }
        if {[$inst getPlacementStatus] ne $status} {
          $inst setPlacementStatus $status
          incr restored
        }
        if {$dont_touch && ![$inst isDoNotTouch]} {
          $inst setDoNotTouch 1
          incr restored
        }
      }
      net {
        lassign $line - name sig wire dont_touch
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          utl::error FLW 93 "Canonical import: net $name is not in the DEF."
        }
        if {$dont_touch && ![$net isDoNotTouch]} {
          $net setDoNotTouch 1
          incr restored
        }
      }
    }
  }
  set found [listing $block]
  write_lines $prefix.keep_import.txt $found
  set differ 0
  set shown 0
  foreach a $expected b $found {
    if {$a ne $b} {
      incr differ
      if {$shown < 10} {
        utl::warn FLW 94 "Canonical import differs: exported {$a}, imported {$b}"
        incr shown
      }
    }
  }
  if {$differ > 0 || [llength $expected] != [llength $found]} {
    utl::error FLW 95 "Canonical import: $differ of [llength $expected] listed lines differ\
      ([llength $found] imported); the DEF and guides do not carry the database."
  }
  write_db $::env(CANON_TARGET)
  utl::info FLW 96 "Canonical import: [llength $found] lines equal, $restored items set again from the listing,\
    $::env(CANON_TARGET) written."
} else {
  utl::error FLW 97 "CANON_MODE must be export or import, not $mode."
}
