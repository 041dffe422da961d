# Parasitics of the routed wires, extracted with the kit's rules, written as
# SPEF and read back once for each corner. Extraction alone leaves the timer
# without wire parasitics; read once, the SPEF serves only one corner.
proc read_extracted {file} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $file
  read_spef_corners $file
}

proc read_spef_corners {file} {
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
}

# The scan enable buffers and the SRAM clock buffers were created with their
# output nets under their own names. SPEF and Verilog take such a net's
# nodes for the instance's pins (STA-1652), so those nets are renamed before
# any extraction.
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
}
