# Detailed routing to the end, fill and the final database
# The router starts from the first pass's wires. Nets that have wires are kept in its first pass, which routes only
# nets without wires; after that it repairs markers as usual. Two sets of nets lose their wires first:
# - every net that the first pass's marker report names (route_first_drc.rpt), so that the first pass here routes
#   them afresh from their guides. Kept, the router rips them up in its incremental pass, and a pin of such a net at
#   a worker's edge then has no access point inside that worker and stops the router (DRT-1231, run r09: pin
#   u_line_buffer.write_limit[12]$_DFFE_PP_/D of net _017442_, named in five first-pass markers);
# - the nets of the pins in ROUTE_UNWIRE_PINS (one instance/pin a line), which the Makefile collects from DRT-1231
#   lines of an earlier attempt, should the router stop so again.
source flow/setup.tcl
read_db $build_dir/routed_first.odb
set report_dir $run_dir/reports
set block [ord::get_db_block]

set unwire [dict create]
set marker_report $report_dir/route_first_drc.rpt
if {![file exists $marker_report]} {
  error "route: the first pass's marker report $marker_report is missing"
}
set channel [open $marker_report]
set marker_lines 0
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*srcs:} $line]} continue
  incr marker_lines
  foreach src [lrange [split [string trim $line]] 1 end] {
    if {[string match "net:*" $src]} {
      dict set unwire [string range $src 4 end] marker
    }
  }
}
close $channel
puts "route: $marker_lines first-pass markers name [dict size $unwire] nets"
if {[info exists ::env(ROUTE_UNWIRE_PINS)] && [file exists $::env(ROUTE_UNWIRE_PINS)]} {
  set channel [open $::env(ROUTE_UNWIRE_PINS)]
  while {[gets $channel pin] >= 0} {
    if {$pin eq ""} continue
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "route: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route: no net on pin $pin"
    }
    dict set unwire [[$iterm getNet] getName] pin
  }
  close $channel
}
set destroyed 0
set missing 0
dict for {name why} $unwire {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr missing
    continue
  }
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
if {$missing > 0} {
  error "route: $missing nets of the marker report or the pin list are not in the database"
}
puts "route: wires of $destroyed nets removed before routing"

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
