# Threshold-flavour ECO on a routed, filled database: each cell named in ECO_SWAPS gets the master named beside it,
# which must have the same outline and the same pins in the same places, so that no wire changes and no routing is
# needed (ASAP7's LVT and SLVT cells share their layout but for the threshold implant). ECO_IN is read, ECO_OUT and
# its DEF are written. Each line of ECO_SWAPS: instance, old master, new master, then the reason; '#' starts a comment.
source flow/setup.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set report $run_dir/reports/[file rootname [file tail $::env(ECO_OUT)]]_swaps.txt

source flow/eco_common.tcl

set channel [open $::env(ECO_SWAPS)]
set lines [split [read $channel] "\n"]
close $channel
set out [open $report.new w]
puts $out "# Threshold-flavour swaps on [file tail $::env(ECO_IN)], written by flow/eco_swap.tcl from $::env(ECO_SWAPS)"
set swaps 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] < 4} {
    error "eco_swap: line without instance, old master, new master and reason: $line"
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_swap: no instance $name"
  }
  set master [$inst getMaster]
  if {[$master getName] ne $old} {
    error "eco_swap: $name is [$master getName], not $old"
  }
  set target [$db findMaster $new]
  if {$target eq "NULL"} {
    error "eco_swap: no master $new"
  }
  set difference [layout_difference $master $target]
  if {$difference ne ""} {
    error "eco_swap: $old and $new $difference"
  }
  if {![$inst swapMaster $target]} {
    error "eco_swap: swapMaster failed on $name"
  }
  puts $out "$name $old -> $new"
  incr swaps
}
if {$swaps == 0} {
  error "eco_swap: no swap in $::env(ECO_SWAPS)"
}
close $out
file rename -force $report.new $report

# The swapped cells stay where they were, on the same supplies
check_placement -verbose
global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $::env(ECO_OUT)
write_def [file rootname $::env(ECO_OUT)].def
puts "eco_swap: $swaps cells swapped; wrote $::env(ECO_OUT)"
