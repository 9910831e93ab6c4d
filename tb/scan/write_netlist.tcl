# Writes the Verilog netlist of a flow database, for the scan flush test.
# openroad -no_init -exit tb/scan/write_netlist.tcl, with
#   SCAN_ODB      the database to read
#   SCAN_NETLIST  the netlist to write
# Supply pins are left out; the simulation models have none.
foreach name {SCAN_ODB SCAN_NETLIST} {
    if {![info exists ::env($name)]} {
        puts "write_netlist: error: $name is not set"
        exit 1
    }
}
if {![file isfile $::env(SCAN_ODB)]} {
    puts "write_netlist: error: no database $::env(SCAN_ODB)"
    exit 1
}
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
puts "write_netlist: $::env(SCAN_NETLIST) written from $::env(SCAN_ODB)"
