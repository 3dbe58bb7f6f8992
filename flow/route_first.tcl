# Detailed routing, first pass: every net routed once, and a checkpoint
source flow/setup.tcl
read_db $build_dir/global_route.odb
set report_dir $run_dir/reports

# Twelve threads, pinned so that a run repeats exactly; fourteen peaked at 40 GB of the 47 GB here in run r08
set_thread_count $route_threads
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
detailed_route -output_drc $report_dir/route_first_drc.rpt -droute_end_iter 0 -verbose 1
write_db $build_dir/routed_first.odb
