source flow/common.tcl
source flow/$design/regions.tcl
set stage $::env(STAGE)
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {args} {
  return [join [lmap value $args {format %.3f [expr {$value / double($::dbu)}]}]]
}

proc box_microns {box} {
  return [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The picture's input is one line per shape, in um: die, macros, regions of
# the region report, hard blockages and cells by top-level instance.
set dump $report_dir/$stage.floorplan.txt
set handle [open $dump w]
puts $handle "stage $stage [$block getName]"
puts $handle "die [box_microns [$block getDieArea]]"

# MACROS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $handle "macro [$inst getName] [$master getName] [box_microns [$inst getBBox]]"
  }
}

# REGIONS
dict for {name box} [floorplan_regions] {
  puts $handle "region $name [microns {*}$box]"
}

# KEEP-OUT
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    puts $handle "keepout [box_microns [$blockage getBBox]]"
  }
}

# CELLS
# Fillers are left out. Flattened names keep the unit as the part before
# the first dot.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  puts $handle "cell $unit [box_microns [$inst getBBox]]"
}
close $handle

exec $::env(PYTHON_EXE) flow/floorplan_image.py $dump $report_dir/$stage.floorplan.png
file delete $dump
