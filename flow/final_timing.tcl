# Routed timing in one mode at one corner, on parasitics extracted from the final database
set mode $::env(MODE)
set corner $::env(CORNER)
set lib_corner [dict get {slow SS fast FF} $corner]
source flow/setup.tcl
set database $::env(DB)
set stage [file rootname [file tail $database]]
set report $run_dir/reports/final_timing_${stage}_${mode}_$corner.txt
set spef $run_dir/${stage}_$corner.spef

read_db $database
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef.new
  file rename -force $spef.new $spef
}

# Loads in the SDC are timed right only once the parasitics are read after them
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $spef

# As in the placed report, scan_en is held at the scan flops alone in shift mode, so that gated clocks propagate
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
}

report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "mode %-8s corner %-4s worst setup slack %9.3f ps  TNS %9.3f ps  worst hold slack %9.3f ps" $mode $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

# SRAM pins (three decimals: run r15's -0.028 ps hold miss printed as -0.0 with one)
# Each macro's clock pin hangs on the register tree beside its collar, so every macro input's own slack is reported
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]
proc worst_to {pins delay} {
  set worst ""
  foreach path_end [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed path to the pins"
  }
  return $worst
}
report_checks -to $sram_pins -path_delay max -format end -group_path_count 3 >> $report
report_checks -to $sram_pins -path_delay min -format end -group_path_count 3 >> $report
# A path end's slack is in the library's unit (ps), where the sta:: commands above give seconds
puts [format "mode %-8s corner %-4s SRAM pins setup %9.3f ps  hold %9.3f ps" $mode $corner \
  [worst_to $sram_pins max] [worst_to $sram_pins min]]


# scan_en at the scan flops' and clock gates' SE pins. Capture is the mode that leaves the port free: it switches
# between the last shift and the capture of every pattern, on its tck budget.
if {$mode eq "capture"} {
  set se_cells [concat [get_cells -filter "ref_name =~ SDF*"] [get_cells -filter "ref_name =~ ICG*"]]
  set se_pins [get_pins -of_objects $se_cells -filter "lib_pin_name == SE"]
  if {[llength $se_pins] == 0} {
    error "no SE pin found"
  }
  report_checks -from [get_ports scan_en] -to $se_pins -path_delay max -fields {slew cap fanout} -digits 1 >> $report
  report_checks -from [get_ports scan_en] -to $se_pins -path_delay min -fields {slew cap fanout} -digits 1 >> $report
  puts [format "mode %-8s corner %-4s scan_en SE pins setup %9.3f ps  hold %9.3f ps  pins %d" $mode $corner \
    [worst_to $se_pins max] [worst_to $se_pins min] [llength $se_pins]]
}
