# Timing ECO on the routed database, one session a mode: repair on extracted parasitics at both corners, the new and
# resized cells legalized with every other cell locked, and the wires of the nets they touch removed for
# flow/eco_route.tcl. MODE is flow (the flow's SDC, setup and hold) or one of the four modes (hold alone). Reads and
# writes eco_work.odb.
set two_corners 1
source flow/setup.tcl
read_db $build_dir/eco_work.odb
set_dont_use $dont_use
set report_dir $run_dir/reports
set mode_name $::env(MODE)

remove_fillers

set ::clock_tree_built 1
read_sdc constraints/$mode_name.sdc

# Parasitics of the routed wires, extracted in a session of their own (flow/extract.tcl), since extraction drops
# the router's patches from the database in memory; ASAP7 has one set of extraction rules, which serves both corners.
# A net that an earlier mode's session added has no extracted parasitics and counts as a bare pin load.
read_spef -corner slow $run_dir/final.spef
read_spef -corner fast $run_dir/final.spef

proc slack_line {label} {
  format "%s: %s setup %.1f ps, TNS %.1f ps, hold %.1f ps, hold TNS %.1f ps" $label $::mode_name \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]
}
set before_line [slack_line "eco before"]
puts $before_line
set report $report_dir/eco_$mode_name.txt
report_checks -path_delay min -group_path_count 5 -format end > $report
report_checks -path_delay max -group_path_count 5 -format end >> $report

# Every cell and every net's pins as they were, so that only new and resized cells move and only the nets whose pins
# changed are routed again
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Setup with the flow's SDC alone, then hold in every session. Pin swaps and buffer removal are left out, so that
# the routed nets change only where a cell is added or resized.
if {$mode_name eq "flow"} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin

set changed {}
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    dict set status $name [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
if {[llength $changed] > 0} {
  detailed_placement
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement -verbose

# The wires of every net on a new or resized cell, and of every net whose pins changed, go, so that detailed routing
# connects them afresh
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}

set after_line [slack_line "eco after"]
puts $after_line
set summary "eco: $mode_name, [llength $changed] new or resized cells, wires of $destroyed nets removed"
puts $summary
set channel [open $report_dir/eco_summary_$mode_name.txt w]
puts $channel "# Timing ECO in mode $mode_name, written by flow/eco.tcl\n$before_line\n$after_line\n$summary"
close $channel

global_connect
write_db $build_dir/eco_work.odb
