# Port buffers, electrical repair and legal placement
source flow/setup.tcl
read_db $build_dir/scan.odb
read_sdc constraints/flow.sdc
set_wire_parasitics
set_dont_use $dont_use

# Synthesis maps every constant to one tie cell, whose net then spans the die (run r08: one TIELOx1 drove 90 pins
# over 76 fF, 0.62 ns of slew at the FIR tap registers). Each load gets a tie cell of its own beside it, before any
# parasitics are estimated (with them, the second call stops on EST-0104).
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design
report_design_area

detailed_placement
check_placement -verbose

# Every supply pin on its net, and each net one connected piece
global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
write_db $build_dir/placed.odb
