# Routing-free hold ECO in one mode (MODE) at both corners, on the routed and filled database ECO_DB, written back in
# place, with the parasitics that flow/extract.tcl took from it (SPEF). Each endpoint whose hold slack is below the
# margin gets one threshold-flavour swap between masters of the same layout (flow/eco_common.tcl), so that no wire
# changes: first the buffer that clocks the capturing register to SLVT (it then captures earlier), then the cells above
# it on the clock path (clock gate copies and tree buffers), else the SLVT cells of the data path to LVT (the data
# then arrives later). A swap stays only where it lowers the
# mode's hold deficit (the sum of what each endpoint lacks of the margin) and keeps the mode's worst setup slack at or
# above the floor, or where it was below the floor already, no lower than it was. The four mode sessions run one
# after the other on the same database; the routed timing report and sign-off then judge every mode at both corners.
set two_corners 1
source flow/setup.tcl
source flow/eco_common.tcl
set mode $::env(MODE)
set database $::env(ECO_DB)
set spef $::env(SPEF)
set report_dir $run_dir/reports
if {![file exists $spef]} {
  error "eco_hold: no parasitics $spef"
}

read_db $database
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
# As in the routed timing report, scan_en is held at the scan flops alone in shift mode
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
}
read_spef -corner slow $spef
read_spef -corner fast $spef

# Endpoints below this hold slack (ps) get swaps, as long as the mode's worst setup slack stays at the floor (ps) or
# above. Routing took 5 to 10 ps of the 10 ps hold margin of repair on a few transfers between the register tree and
# gate copies (runs r12, r15 and r17: -0.14, -0.028 and -0.63 ps before the swap of one capture leaf).
set margin 0.5
set floor 2.0
set rounds 4
# Cells of the capture clock path tried, from the register's own leaf buffer back towards the root: a cell further up
# clocks more registers earlier, so a swap there is kept only where the deficit over all endpoints still falls
set clock_levels 6

# Worst setup slack of the mode over both corners, in ps
proc worst_setup {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}
# Endpoints below the hold margin, as a dict from the endpoint's name to its worst hold slack over both corners, in
# ps. Only names and figures are kept: a path end object lives only until the next search.
proc hold_ends {} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::margin] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  return $ends
}
# What the endpoints lack of the margin, summed, in ps
proc hold_deficit {ends} {
  set deficit 0.0
  dict for {name slack} $ends {
    set deficit [expr {$deficit + $::margin - $slack}]
  }
  return $deficit
}
# The worst hold slack under the margin, as text
proc worst_hold {ends} {
  set worst ""
  dict for {name slack} $ends {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "none under the margin"
  }
  return [format "%.3f ps" $worst]
}

# The swap target of an odb instance in the direction FROM -> TO (L or SL), or "" where there is none of the same
# layout
proc swap_target {inst from to} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_$to" new]} {
    return ""
  }
  set target [$::db findMaster $new]
  if {$target eq "NULL" || [layout_difference $master $target] ne ""} {
    return ""
  }
  return $target
}
# An instance pin, as against a port (sta::sta_to_db_pin gives NULL) or a block terminal
proc is_iterm {pin} {
  return [string match "*_p_odb__dbITerm" $pin]
}
# Candidate swaps for one endpoint's worst hold path, best first: the cells of the capturing register's clock path to
# SLVT, from its leaf buffer up, then the data path's SLVT cells from the endpoint backwards to LVT. Each is a list of odb instance, old master, new
# master and kind, taken from a path end that is read at once and not kept.
proc candidates {name} {
  set found {}
  set to [get_pins -quiet $name]
  if {$to eq ""} {
    set to [get_ports $name]
  }
  set path_end [lindex [find_timing_paths -path_delay min -to $to -group_path_count 1] 0]
  if {$path_end eq ""} {
    error "eco_hold: no hold path to $name"
  }
  set end_pin [sta::sta_to_db_pin [get_property $path_end endpoint]]
  if {[is_iterm $end_pin]} {
    foreach iterm [[$end_pin getInst] getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      # The clock path from the register's clock pin back towards the root, nearest cell first
      set net [$iterm getNet]
      for {set level 0} {$level < $::clock_levels && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set target [swap_target $cell L SL]
        if {$target ne ""} {
          lappend found [list $cell [$cell getMaster] $target "clock level $level"]
        }
        set net NULL
        foreach input [$cell getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
            set net [$input getNet]
            break
          }
        }
      }
    }
  }
  set seen {}
  foreach point [lreverse [get_property $path_end points]] {
    set pin [sta::sta_to_db_pin [get_property $point pin]]
    if {![is_iterm $pin]} continue
    set inst [$pin getInst]
    if {[lsearch -exact $seen $inst] >= 0} continue
    lappend seen $inst
    if {[is_iterm $end_pin] && [$inst getName] eq [[$end_pin getInst] getName]} continue
    set target [swap_target $inst SL L]
    if {$target ne ""} {
      lappend found [list $inst [$inst getMaster] $target data]
    }
  }
  set listed {}
  foreach candidate $found {
    lappend listed "[[lindex $candidate 0] getName] [[lindex $candidate 1] getName] ([lindex $candidate 3])"
  }
  puts "eco_hold: candidates for $name: [join $listed {, }]"
  return $found
}
proc swap {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
}

set setup_start [worst_setup]
set ends [hold_ends]
set start_line [format "eco_hold: %s before: setup %.3f ps, hold %s, %d endpoints below the %.1f ps margin" $mode \
  $setup_start [worst_hold $ends] [dict size $ends] $margin]
puts $start_line

set swaps {}
set rejected 0
set tried [dict create]
for {set round 1} {$round <= $rounds && [dict size $ends] > 0} {incr round} {
  set accepted 0
  foreach name [dict keys $ends] {
    if {![dict exists $ends $name]} continue
    set slack [dict get $ends $name]
    foreach candidate [candidates $name] {
      lassign $candidate inst old new kind
      set key "[$inst getName] [$new getName]"
      if {[dict exists $tried $key]} continue
      dict set tried $key 1
      set setup_before [worst_setup]
      set deficit_before [hold_deficit $ends]
      swap $inst $new
      set setup_after [worst_setup]
      set ends_after [hold_ends]
      set deficit_after [hold_deficit $ends_after]
      if {$deficit_after < $deficit_before - 1e-6 && ($setup_after >= $floor || $setup_after >= $setup_before)} {
        lappend swaps [list [$inst getName] [$old getName] [$new getName] [format \
          "eco_hold %s round %d: %s swap for %s (hold %.3f ps); hold deficit %.3f -> %.3f ps, worst setup %.3f -> %.3f ps" \
          $mode $round $kind $name $slack $deficit_before $deficit_after $setup_before $setup_after]]
        puts "eco_hold: [lindex $swaps end]"
        set ends $ends_after
        incr accepted
        break
      }
      swap $inst $old
      incr rejected
      puts [format "eco_hold: rejected %s %s -> %s for %s: hold deficit %.3f -> %.3f ps, worst setup %.3f -> %.3f ps" \
        [$inst getName] [$old getName] [$new getName] $name $deficit_before $deficit_after $setup_before $setup_after]
    }
  }
  if {$accepted == 0} break
}

set setup_end [worst_setup]
set end_line [format "eco_hold: %s after: setup %.3f ps, hold %s, %d endpoints below the margin, %d swaps, %d rejected" \
  $mode $setup_end [worst_hold $ends] [dict size $ends] [llength $swaps] $rejected]
puts $end_line

# The swaps in the form of flow/eco_swaps (instance, old master, new master, reason), and what is left below the margin
set channel [open $report_dir/eco_hold_$mode.txt w]
puts $channel "# Hold ECO in mode $mode, written by flow/eco_hold.tcl\n# $start_line\n# $end_line"
foreach entry $swaps {
  lassign $entry name old new reason
  puts $channel "[list $name] $old $new $reason"
}
dict for {name slack} $ends {
  puts $channel [format "# left below the margin: %s hold %.3f ps" $name $slack]
}
close $channel

if {[llength $swaps] > 0} {
  global_connect
  check_power_grid -net VDD -dont_require_terminals
  check_power_grid -net VSS -dont_require_terminals
  write_db $database.new
  file rename -force $database.new $database
}
