# Read-back of the netlist with physical-only cells (NETLIST) against the kit's LEF views: every cell linked, every
# supply pin on VDD or VSS, and the instance count of the database (COUNTS)
source flow/config.tcl
set_thread_count 4
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_verilog $::env(NETLIST)
link_design rmsc
set block [ord::get_db_block]

set counts [open $::env(COUNTS)]
if {![regexp {^instances (\d+) physical (\d+)$} [gets $counts] -> expected physical]} {
  error "check_netlist: no counts in $::env(COUNTS)"
}
close $counts

set failures 0
set instances [llength [$block getInsts]]
if {$instances != $expected} {
  puts "FAIL $instances instances in the netlist, $expected in the database"
  incr failures
}
foreach supply {VDD VSS} {
  if {[$block findBTerm $supply] eq "NULL"} {
    puts "FAIL no $supply port"
    incr failures
  }
}

# Supply pins left open or on another net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected_net [dict get {POWER VDD GROUND VSS} $type]
    if {$net eq "NULL" || [$net getName] ne $expected_net} {
      if {$open < 5} {
        puts "FAIL [$inst getName] [[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
      incr open
    }
  }
}
if {$open} {
  puts "FAIL $open supply pins not on their supply"
  incr failures
}

puts "netlist: $instances instances, $physical of them physical only, $open supply pins astray"
if {$failures} {
  exit 1
}
puts "PASS netlist"
