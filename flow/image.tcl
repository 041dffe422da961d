source flow/common.tcl
set stage $::env(STAGE)
read_db $build_dir/$stage.odb

# The supply grid hides the cells, so it is left out of the picture. This
# session is never saved.
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
set def $report_dir/$stage.image.def
write_def $def
exec $::env(PYTHON_EXE) flow/image.py $def $report_dir/$stage.png {*}[lef_files]
file delete $def
