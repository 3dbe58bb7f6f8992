# Routing of the nets that the timing ECO touched, fill, and the ECO's database
# Global routing gives every net a guide again. The detailed router keeps the nets that still have wires and routes
# the rest, then repairs what the new wires break.
source flow/setup.tcl
read_db $build_dir/eco_work.odb
set report_dir $run_dir/reports

source flow/route_layers.tcl
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_eco.rpt
set_thread_count $route_threads
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
write_db $build_dir/eco_routed.odb

check_antennas -report_file $report_dir/eco_antennas.txt
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
