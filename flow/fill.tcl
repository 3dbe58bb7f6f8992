# Fill and checks on a routed database: FILL_IN, written as FILL_STAGE (filled, or first for the router's first pass)
source flow/setup.tcl
read_db $::env(FILL_IN)
set stage $::env(FILL_STAGE)
set report_dir $run_dir/reports

# ASAP7's technology LEF has no antenna rules, so this finds nothing; it runs so that a rule added there is seen
check_antennas -report_file $report_dir/${stage}_antennas.txt

# Every row filled, so that wells and implants are continuous. The placer fills beside each threshold flavour with
# its own filler, and stops (DPL-0050) without the SLVT ones.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def
