# The router's first pass as it stands, with fill: the database "first", which sign-off and the final views can judge
# while the rest of the router has not run (make signoff SIGNOFF_STAGE=first). Its markers are the first pass's; it
# is not a routed database in the sense of the "final" one, and no result on it closes routing.
source flow/setup.tcl
read_db $build_dir/routed_first.odb
set report_dir $run_dir/reports

check_antennas -report_file $report_dir/first_antennas.txt
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $build_dir/first.odb
write_def $build_dir/first.def
