# Detailed routing to the end, fill and the final database
# The router starts from the first pass's wires. Finding them, it runs its first three passes incrementally, routing
# only nets without wires, and then repairs the markers that the first pass left.
source flow/setup.tcl
read_db $build_dir/routed_first.odb
set report_dir $run_dir/reports

set_thread_count $route_threads
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1
write_db $build_dir/routed.odb

# ASAP7's technology LEF has no antenna rules, so this finds nothing; it runs so that a rule added there is seen
check_antennas -report_file $report_dir/antennas.txt

# Fill every row, so that the wells and implants are continuous; the placer fills beside each threshold flavour with
# its own filler, and stops (DPL-0050) without the SLVT ones
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $build_dir/final.odb
write_def $build_dir/final.def
