set database $::env(CHECK_DB)
set netlist $::env(CHECK_NETLIST)
if {![file exists $database]} {
  puts "write_netlist: no database at $database"
  exit 1
}
read_db $database
write_verilog $netlist
puts "write_netlist: $netlist from $database"
