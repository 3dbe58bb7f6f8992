# Liberty timing model of the routed database (DB) in the functional mode at one corner, from the standalone SDC of
# that mode and corner (SDC) and the corner's SPEF
source scripts/handoff/session.tcl
read_db $::env(DB)
set design [[ord::get_db_block] getName]

# Constraints without the port drivers: write_timing_model would count the clock port's driving cell into every
# arc, and the parent times the ports with its own drivers
set model_sdc $::env(LIB).sdc
set input [open $::env(SDC)]
set output [open $model_sdc w]
set dropped 0
while {[gets $input line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $input
close $output
if {$dropped == 0} {
  error "liberty: no set_driving_cell in $::env(SDC)"
}
read_sdc $model_sdc
read_spef $::env(SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(LIB).new
file rename -force $::env(LIB).new $::env(LIB)
file delete $model_sdc
