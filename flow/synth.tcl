yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
source flow/$design/setup.tcl
source flow/libraries.tcl

# LIBERTY
# Black boxes for the macros and the cells that the wrappers instantiate.
foreach lib [concat [liberty_files SS] [macro_liberty_files]] {
  read_liberty -lib -overwrite $lib
}

set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}

# RTL
foreach file $::env(RTL_FILES) {
  read_verilog -defer -sv $file
}
chparam -set LIVE_STREAMS $::env(LIVE_STREAMS) $top
hierarchy -check -top $top

# COARSE AND FINE
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# FLOPS
# Flops take the names of the registers they drive, which the equivalence
# proof and the scan script both rely on.
splitnets
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty [sequential_liberty SS [lindex $vt_flavors 0]] {*}$dont_use
opt

# COMBINATIONAL MAPPING
setundef -zero
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[lindex $vt_flavors 0]"
puts $handle "set_load 3.9"
close $handle

set abc_libs {}
foreach lib [liberty_files SS] {
  lappend abc_libs -liberty $lib
}
abc -script flow/abc.script -D $clock_period_ps -constr $constraints {*}$abc_libs {*}$dont_use

# CLEAN UP
splitnets
opt_clean -purge
set tie_suffix ASAP7_75t_[lindex $vt_flavors 0]
hilomap -hicell TIEHIx1_$tie_suffix H -locell TIELOx1_$tie_suffix L
insbuf -buf BUFx2_$tie_suffix A Y
check -assert -mapped

# REPORTS
set stat_libs {}
foreach lib [concat [liberty_files SS] [macro_liberty_files]] {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# SUMMARY
# Macros are left out of the counts. Buffers are BUF and HB cells.
set counts [dict create all 0 buffers 0 L 0 R 0 SL 0]
set area 0.0
set handle [open $out_dir/synth_stat.txt]
foreach line [split [read $handle] \n] {
  if {![regexp {^\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_(L|R|SL))$} $line -> count cell_area cell flavor]} {
    continue
  }
  dict incr counts all $count
  dict incr counts $flavor $count
  if {[regexp {^(BUF|HB)} $cell]} {
    dict incr counts buffers $count
  }
  set area [expr {$area + $cell_area}]
}
close $handle

set all [dict get $counts all]
set handle [open $out_dir/synth_summary.txt w]
puts $handle [format "cells                %d" $all]
puts $handle [format "cells_no_buffers     %d" [expr {$all - [dict get $counts buffers]}]]
puts $handle [format "cell_area_um2        %.1f" $area]
foreach flavor {L R SL} {
  puts $handle [format "%-20s %.1f" share_${flavor}VT_pct [expr {100.0 * [dict get $counts $flavor] / $all}]]
}
close $handle
