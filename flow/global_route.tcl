# Global routing on M2 to M7, repair on its parasitics
set two_corners 1
source flow/setup.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_wire_parasitics
set_dont_use $dont_use

set report_dir $run_dir/reports

source flow/route_layers.tcl

pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose

# Repair on routed parasitics, then route again what the repair moved
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
# Without pin swaps, for the pix_rst_n stem's dont_touch nets (flow/cts.tcl)
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/grt_timing.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report_dir/grt_timing.txt
report_checks -path_delay min -group_path_count 5 -format end >> $report_dir/grt_timing.txt
report_tns >> $report_dir/grt_timing.txt
report_worst_slack -max >> $report_dir/grt_timing.txt
report_worst_slack -min >> $report_dir/grt_timing.txt
report_design_area >> $report_dir/grt_timing.txt
puts [format "global route: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

global_connect
write_guides $build_dir/global_route.guide
write_db $build_dir/global_route_flow.odb
