# Netlist names on the final database
# The tree stage names each free-cluster buffer and its output net alike (u_pix_clock_mux_leaf82), which a database
# allows and a Verilog netlist does not, since a module declares nets and instances in one scope. Such a net takes
# the suffix _net, before the DEF and every netlist are written from the database.
read_db $::env(DB)
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set new_name ${name}_net
  set suffix 1
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    set new_name ${name}_net$suffix
    incr suffix
  }
  if {![$net rename $new_name]} {
    error "net_names: $name could not be renamed to $new_name"
  }
  incr renamed
}

# Every name that an instance and a net share, after the renames
set clashes 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    incr clashes
  }
}
if {$clashes > 0} {
  error "net_names: $clashes nets still share their name with an instance"
}
puts "net_names: $renamed nets renamed, none left sharing a name with an instance"

write_db $::env(DB).new
file rename -force $::env(DB).new $::env(DB)
write_def $::env(DEF)
