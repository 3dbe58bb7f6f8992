# Verilog netlist of the routed database (DB) with every cell, physical-only ones included, and the supplies as ports
read_db $::env(DB)
set block [ord::get_db_block]

# The supplies have no ports in the database, so they get ports here for the netlist alone
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set port [odb::dbBTerm_create $net $supply]
  $port setIoType INOUT
  $port setSigType [$net getSigType]
}
write_verilog -include_pwr_gnd $::env(NETLIST).new
file rename -force $::env(NETLIST).new $::env(NETLIST)

# Counts for the read-back
set physical 0
foreach inst [$block getInsts] {
  set signals [lmap mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
  }]
  if {[llength $signals] == 0} {
    incr physical
  }
}
set counts [open $::env(COUNTS) w]
puts $counts "instances [llength [$block getInsts]] physical $physical"
close $counts
