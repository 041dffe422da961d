# Parasitics of the routed wires, extracted with the kit's rules, written as
# SPEF and read back once for each corner. Extraction alone leaves the timer
# without wire parasitics; read once, the SPEF serves only one corner.
proc read_extracted {file} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $file
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
}
