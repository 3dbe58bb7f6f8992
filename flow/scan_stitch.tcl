# Scan chain stitching on the globally placed design
source flow/config.tcl
read_db $build_dir/global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set band_height 2.16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Clock domain of a net: the clock port found by walking back through buffers, clock gates and the test clock
# muxes. A mux is followed on its functional arm, because in test mode every arm carries tck and the chains must
# still see the functional domains.
# Placement's repair may buffer test_mode, so a mux select is traced back through buffers to the port
set test_mode_net [[$block findBTerm test_mode] getNet]
proc port_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc net_domain {net} {
  global domain_of_net test_mode_net
  set name [$net getName]
  if {[info exists domain_of_net($name)]} {
    return $domain_of_net($name)
  }
  set ports [$net getBTerms]
  if {[llength $ports] > 0} {
    set domain_of_net($name) [[lindex $ports 0] getName]
    return $domain_of_net($name)
  }

  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "clock net $name has no driver"
  }
  set master [[$driver getMaster] getName]
  set select [$driver findITerm B2]
  if {[string match ICG* $master]} {
    set source [$driver findITerm CLK]
  } elseif {$select ne "NULL" && [port_net [$select getNet]] eq $test_mode_net} {
    set source [$driver findITerm A1]
  } else {
    set inputs [lmap iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }]
    if {[llength $inputs] != 1} {
      error "clock net $name is driven by [$driver getName] ($master), which is not a buffer, clock gate or clock mux"
    }
    set source [lindex $inputs 0]
  }
  set domain_of_net($name) [net_domain [$source getNet]]
  return $domain_of_net($name)
}

proc flop_domain {flop} {
  net_domain [[$flop findITerm CLK] getNet]
}

# Scan flops, with their places and domains
set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} {
    error "[$inst getName] is a falling-edge scan flop, for which no lockup scheme is set up"
  }
  if {![string match SDFH* $master]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set domain($inst) [flop_domain $inst]
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
puts "Scan flops: $flop_count"

# Order by placement. The die is cut into vertical strips of equal flop count, one chain a strip. A chain runs north
# through the west half of its strip and back south through the east half, both ends near the test port on the
# south edge. Within a half it follows bands of placement rows, alternating east and west.
proc band_order {flops band_height north} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    if {!$north} {
      set band [expr {-$band}]
    }
    lappend keyed [list $band $along $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# Every chain ends on test clock flops. scan_out is timed against tck in every mode, so a chain that ended on a
# pixel or fabric flop would read as a crossing into tck in the functional and BIST modes. The TAP's flops are shared
# out by x, a run of them at the end of each chain, and the strips take the rest.
set test_flops {}
set strip_flops {}
foreach flop $flops {
  if {$domain([lindex $flop 0]) eq "tck"} {
    lappend test_flops $flop
  } else {
    lappend strip_flops $flop
  }
}
set test_count [llength $test_flops]
if {$test_count < $chain_count} {
  error "only $test_count test clock scan flops for $chain_count chain ends"
}
set test_by_x [lsort -real -index 1 $test_flops]
set strip_count [llength $strip_flops]
set by_x [lsort -real -index 1 $strip_flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $strip_count / $chain_count}]
  set last [expr {($chain + 1) * $strip_count / $chain_count - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  set west [band_order [lrange $strip 0 [expr {$half - 1}]] $band_height 1]
  set east [band_order [lrange $strip $half end] $band_height 0]
  set first [expr {$chain * $test_count / $chain_count}]
  set last [expr {($chain + 1) * $test_count / $chain_count - 1}]
  set tail [lmap flop [lrange $test_by_x $first $last] {lindex $flop 0}]
  lappend chains [concat $west $east $tail]
}

# Flops of one domain are kept together, in the order above, so that a chain changes domain at most twice. The
# fabric registers and the TAP sit among pixel logic along the south edge, and a chain taken strictly by place
# would change domain there dozens of times.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set clocks {}
  foreach flop $order {
    if {$domain($flop) ni $clocks} {
      lappend clocks $domain($flop)
    }
  }
  set grouped {}
  foreach clock $clocks {
    foreach flop $order {
      if {$domain($flop) eq $clock} {
        lappend grouped $flop
      }
    }
  }
  lset chains $chain $grouped
}

# Synchronizers
# A first stage is chained straight into the stage that it feeds, and the pair goes behind an ordinary flop of its own
# domain. The first stage then loads nothing but its next stage, and its SI comes from its own clock, never from
# scan_in, a lockup latch or another domain. The crossing check fails a first stage that drives scan_out, and would
# count any foreign SI as a second signal into it.
# Every stage but the last keeps the name sync_stage[N] of rmsc_sync. The last takes the name of the signal it drives.
proc is_synchronizer {flop} {
  regexp {sync_stage\[[0-9]+\]} [string map {\\ ""} [$flop getName]]
}

# The one flop whose D a synchronizer stage reaches through buffers and inverters
proc next_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  set loads {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  set loads [lsort -unique $loads]
  if {[llength $loads] != 1} {
    error "synchronizer stage [$flop getName] feeds [llength $loads] scan flops, not one"
  }
  return [lindex $loads 0]
}

set synchronizers 0
foreach item $flops {
  set first [lindex $item 0]
  if {![regexp {sync_stage\[0\]} [string map {\\ ""} [$first getName]]]} continue
  set stages [list $first]
  set stage $first
  while {[is_synchronizer $stage] && [llength $stages] < 8} {
    set stage [next_stage $stage]
    if {$domain($stage) ne $domain($first)} {
      error "synchronizer [$first getName] has stage [$stage getName] on another clock"
    }
    lappend stages $stage
  }
  foreach stage $stages {
    set in_synchronizer($stage) 1
  }
  set synchronizer_of($first) $stages
  incr synchronizers
}

# Each pair follows the nearest ordinary flop of its domain ahead of where its first stage fell, or the next one
# after it when there is none ahead. The other stages leave their own places, in whichever chain they fell. A chain
# without an ordinary flop of that domain hands the pair to the nearest chain that has one.
set homeless {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  array unset waiting
  foreach flop [lindex $chains $chain] {
    set clock $domain($flop)
    if {[info exists synchronizer_of($flop)]} {
      if {[info exists last_ordinary($chain,$clock)]} {
        lappend behind($last_ordinary($chain,$clock)) $synchronizer_of($flop)
      } else {
        lappend waiting($clock) $synchronizer_of($flop)
      }
    } elseif {![info exists in_synchronizer($flop)]} {
      set last_ordinary($chain,$clock) $flop
      if {[info exists waiting($clock)]} {
        lappend behind($flop) {*}$waiting($clock)
        unset waiting($clock)
      }
    }
  }
  foreach clock [array names waiting] {
    foreach stages $waiting($clock) {
      lappend homeless [list $chain $clock $stages]
    }
  }
}

foreach item $homeless {
  lassign $item home clock stages
  set anchor ""
  for {set offset 1} {$offset < $chain_count && $anchor eq ""} {incr offset} {
    foreach chain [list [expr {$home - $offset}] [expr {$home + $offset}]] {
      if {$anchor eq "" && [info exists last_ordinary($chain,$clock)]} {
        set anchor $last_ordinary($chain,$clock)
      }
    }
  }
  if {$anchor eq ""} {
    error "no chain has an ordinary $clock flop to lead synchronizer [[lindex $stages 0] getName]"
  }
  lappend behind($anchor) $stages
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stitched {}
  foreach flop [lindex $chains $chain] {
    if {[info exists in_synchronizer($flop)]} continue
    lappend stitched $flop
    if {[info exists behind($flop)]} {
      foreach stages $behind($flop) {
        lappend stitched {*}$stages
      }
    }
  }
  lset chains $chain $stitched
}
puts "Synchronizers chained first stage to second: $synchronizers, [llength $homeless] of them moved to another chain"

# Chain ends
# The last flop of a chain must be a test clock flop that feeds no register of another clock and is no synchronizer
# stage, so that scan_out carries no crossing. Where the order ends otherwise, the nearest such flop before it is
# moved to the end.
proc feeds_other_domain {flop} {
  global domain
  set nets {}
  foreach pin {Q QN} {
    set iterm [$flop findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0 && [dict size $seen] < 5000} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        return 1
      }
      if {[$master isSequential]} {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
          return 1
        }
        if {[net_domain [$clock_pin getNet]] ne $domain($flop)} {
          return 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {[llength $nets] > 0} {
    error "fan-out of [$flop getName] not traced to its registers"
  }
  return 0
}
proc can_end_chain {flop} {
  global domain in_synchronizer
  expr {$domain($flop) eq "tck" && ![info exists in_synchronizer($flop)] && ![feeds_other_domain $flop]}
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set index [expr {[llength $order] - 1}]
  while {$index >= 0 && ![can_end_chain [lindex $order $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "chain $chain has no flop that can end it"
  }
  set end [lindex $order $index]
  lset chains $chain [concat [lreplace $order $index $index] [list $end]]
}

# Nets
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Cells left without a load once scan_out is taken off its tie, removed back to the tie cell
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $inputs] {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      remove_unloaded [[lindex [$net getITerms] 0] getInst]
    }
  }
}

# Centre of an instance or port, um
proc centre {object} {
  set box [$object getBBox]
  set dbu [[$object getBlock] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {from to} {
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Stitching. A lockup latch, open while the launching clock is low, sits at each change of domain and is placed on
# its launching flop.
set report {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous ""
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set latches 0
  set wire [distance $scan_in [lindex $order 0]]
  foreach flop $order {
    if {$previous ne "" && $domain($previous) ne $domain($flop)} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$latches"]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $net
      incr latches
    }
    if {$previous ne ""} {
      set wire [expr {$wire + [distance $previous $flop]}]
    }
    connect_pin $flop SI $net
    set net [output_net $flop QN]
    set previous $flop
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set wire [expr {$wire + [distance $previous $scan_out]}]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }

  set length [llength $order]
  lappend lengths $length
  set domains {}
  foreach flop $order {
    if {$domain($flop) ni $domains} {
      lappend domains $domain($flop)
    }
  }
  set first [string map {\\ ""} [[lindex $order 0] getName]]
  set last [string map {\\ ""} [[lindex $order end] getName]]
  lappend report [format "%-5d %6d %7d %6d %8.0f  %-20s %s %s" $chain $length $latches [expr {$length % 2}] $wire \
    [join $domains ,] $first $last]
}

# New cells on the supplies
global_connect

# Chain report
file mkdir $build_dir/reports
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set file [open $build_dir/reports/scan_chains.txt w]
puts $file "# Scan chains of [file tail $build_dir/scan.odb], written by flow/scan_stitch.tcl"
puts $file "# Each SDFH stage inverts: parity 1 means scan_out shows scan_in inverted, length cycles later."
puts $file "# The wire is the Manhattan length from port to port through the flops."
puts $file "# chain length lockups parity wire_um  domains              first_flop last_flop"
foreach line $report {
  puts $file $line
}
puts $file [format "# %d scan flops on %d chains, %d to %d long (%.2f%% apart)" $flop_count $chain_count \
  $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
close $file
puts [join $report \n]

write_db $build_dir/scan.odb
