# Read-back of a standalone SDC (SDC) in sta with the netlist (NETLIST), the corner's Liberty views and its SPEF
# (SPEF): the worst slacks and the slacks of every port must be those of the mode's own constraints (REFERENCE)
source flow/config.tcl
sta::set_thread_count 4
# Timing groups from output ports in the kit's Liberty, as in the flow
suppress_msg 1212

set corner $::env(CORNER)
foreach lib [corner_libs [dict get {slow SS fast FF} $corner]] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design rmsc
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set reference [open $::env(REFERENCE)]
if {![regexp {^reference mode (\S+) corner (\S+) setup (\S+) hold (\S+)} [gets $reference] -> mode reference_corner \
    reference_setup reference_hold] || $reference_corner ne $corner} {
  error "check_sdc: no reference figures at the $corner corner in $::env(REFERENCE)"
}
set port_slacks {}
while {[gets $reference line] >= 0} {
  if {![regexp {^port (\S+) setup (\S+) hold (\S+) pins \d+$} $line -> port port_setup port_hold]} {
    error "check_sdc: unparsed reference line: $line"
  }
  dict set port_slacks $port [list $port_setup $port_hold]
}
close $reference

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# Two figures agree when both are infinite (a port without a path) or within the 0.001 ps rounding of the written
# delays, with the figures' own rounding on top
proc timed {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e30}
}

proc agree {figure reference tolerance} {
  if {[timed $figure] && [timed $reference]} {
    return [expr {abs($figure - $reference) <= $tolerance}]
  }
  return [expr {![timed $figure] && ![timed $reference]}]
}

set misses 0
set ports [concat [all_inputs -no_clocks] [all_outputs]]
foreach port $ports {
  set name [get_full_name $port]
  set figures [list [get_property $port slack_max] [get_property $port slack_min]]
  if {![dict exists $port_slacks $name]} {
    puts "FAIL port $name has no reference figure"
    incr misses
    continue
  }
  foreach figure $figures expected [dict get $port_slacks $name] check {setup hold} {
    if {![agree $figure $expected 0.011]} {
      puts "FAIL port $name $check slack $figure ps, mode SDC $expected ps"
      incr misses
    }
  }
}
if {[llength $ports] != [dict size $port_slacks]} {
  puts "FAIL [llength $ports] ports against [dict size $port_slacks] in the reference"
  incr misses
}

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set line [format "mode %s corner %s setup %.3f ps (mode SDC %.3f) hold %.3f ps (mode SDC %.3f), %d ports compared" \
  $mode $corner $setup $reference_setup $hold $reference_hold [llength $ports]]
if {![agree $setup $reference_setup 0.011] || ![agree $hold $reference_hold 0.011] || $misses} {
  puts "FAIL $line, $misses misses"
  exit 1
}
puts "PASS $line"
