# Read-back of the LEF abstract (LEF) and one corner's Liberty model (LIB) in a wrapper that instantiates the block:
# link, place, route its ports and time it with the block's own functional constraints at that corner (SDC)
source flow/config.tcl
set_thread_count 4
source $platform/liberty_suppressions.tcl

set corner $::env(CORNER)
set work $::env(WORK)
file mkdir $work

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_lef $::env(LEF)
foreach lib [corner_libs [dict get {slow SS fast FF} $corner]] {
  read_liberty $lib
}
read_liberty $::env(LIB)

# Wrapper with the ports of the block's netlist, each wired to the block's pin of the same name
set netlist [open $::env(NETLIST)]
set ports {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*(wire|[A-Za-z]\w*_ASAP7_\w+|fakeram\w*)\s} $line]} {
    break
  }
}
close $netlist
if {[llength $ports] == 0} {
  error "check_abstract: no ports in $::env(NETLIST)"
}
set wrapper [open $work/wrapper.v w]
puts $wrapper "module rmsc_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $wrapper "  $direction $range $name;"
}
puts $wrapper "  rmsc u_rmsc ([join [lmap port $ports {set name [lindex $port 2]; format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work/wrapper.v
link_design rmsc_wrapper

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Every port of the netlist as a pin of the abstract and a pin of the model
set master [[ord::get_db] findMaster rmsc]
set cell [sta::find_liberty_cell rmsc]
set bits 0
foreach port $ports {
  lassign $port direction range name
  if {$range eq ""} {
    set names [list $name]
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    set names {}
    for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
      lappend names "$name\[$index\]"
    }
  }
  foreach bit $names {
    incr bits
    set mterm [$master findMTerm $bit]
    if {$mterm eq "NULL" || [llength [$mterm getMPins]] == 0} {
      fail "abstract has no pin $bit"
    }
    if {[$cell find_liberty_port $bit] eq "NULL"} {
      fail "model has no pin $bit"
    }
  }
}
set signal_pins [llength [lmap mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set mterm
}]]
if {$signal_pins != $bits} {
  fail "abstract has $signal_pins signal pins for $bits port bits"
}

# Supply straps and obstructions
foreach supply {VDD VSS} {
  set mterm [$master findMTerm $supply]
  set layers {}
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "abstract has no $supply pin on $layer"
    }
  }
  puts "abstract: $supply pin shapes $layers"
}
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $obstructed} {
    fail "abstract has no obstruction on $layer"
  }
}

# Block placed in a die with a margin for the ports, which are routed to its pins
set units [[ord::get_db_block] getDefUnits]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set margin 10.8
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 1.08 1.08 [expr {$width + 2 * $margin - 1.08}] [expr {$height + 2 * $margin - 1.08}]]
source $platform/openRoad/make_tracks.tcl
set block_inst [[ord::get_db_block] findInst u_rmsc]
$block_inst setOrigin [expr {round($margin * $units)}] [expr {round($margin * $units)}]
$block_inst setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $work/route_drc.rpt
set violations [detailed_route_num_drvs]
if {$violations != 0} {
  fail "wrapper routing left $violations violations"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The block's functional constraints of this corner, without those on its own cells, which the model replaces, and
# without the port drivers, as the model was written
set input [open $::env(SDC)]
set output [open $work/wrapper.sdc w]
while {[gets $input line] >= 0} {
  if {[regexp {get_cells|get_lib_cells|get_pins|^set_driving_cell} $line]} continue
  puts $output [string map {"current_design rmsc" "current_design rmsc_wrapper"} $line]
}
close $input
close $output
read_sdc $work/wrapper.sdc
set_propagated_clock [all_clocks]

report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1

# Each port that the block times in this mode must be timed through the model too. A port without a path reads as
# an infinite slack, and one that reaches no cell in the block is left out, since the block reads its input delay
# as a slack.
proc timed {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e30}
}

set reference [open $::env(REFERENCE)]
gets $reference
set timed_checks 0
set differences {}
while {[gets $reference line] >= 0} {
  if {![regexp {^port (\S+) setup (\S+) hold (\S+) pins (\d+)$} $line -> name block_setup block_hold pins]} {
    error "check_abstract: unparsed reference line: $line"
  }
  if {$pins == 0} continue
  set port [get_ports $name]
  foreach check {setup hold} property {slack_max slack_min} block_slack [list $block_setup $block_hold] {
    set slack [get_property $port $property]
    set block_timed [timed $block_slack]
    if {$block_timed != [timed $slack]} {
      fail "port $name $check slack $slack ps through the model, $block_slack ps in the block"
    } elseif {$block_timed} {
      incr timed_checks
      dict lappend differences "[regsub {\[\d+\]$} $name {}] $check" [expr {$slack - $block_slack}]
    }
  }
}
close $reference

# Port slack through the model less that in the block, by bus and check
dict for {key values} $differences {
  puts [format "difference %-16s %-5s %+7.1f to %+7.1f ps" {*}$key [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "abstract %s: %d pins, %d port checks timed as in the block, worst setup %.1f ps, worst hold %.1f ps" \
  $corner $bits $timed_checks $setup $hold]
if {$timed_checks == 0} {
  fail "no port is timed through the model"
}
if {$failures} {
  exit 1
}
puts "PASS abstract $corner"
