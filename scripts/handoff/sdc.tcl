# Standalone SDC of one mode (MODE) at one corner (CORNER) from the routed database (DB) and its parasitics (SPEF)
source scripts/handoff/session.tcl
set mode $::env(MODE)
set output $::env(SDC)

read_db $::env(DB)
set design [[ord::get_db_block] getName]

# The mode's constraints as the final timing reads them
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Clock registers counted at the reading, where at_mean_arrival chose its reference
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  lassign [::clock_arrival::measure $clock] name pins means
  set register_count($clock) [dict size $pins]
  set mean($clock) [expr {[dict size $means] ? [format %.1f [expr {[lindex [dict values $means] 0] * 1e12}]] : "none"}]
}

read_spef $::env(SPEF)

# Figures of the mode's own constraints, which the standalone SDC must repeat: the worst slacks, and those of
# every port with the count of cell pins on its net
set reference [open $::env(REFERENCE) w]
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts $reference [format "reference mode %s corner %s setup %.3f hold %.3f" $mode $corner $setup $hold]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set pins [llength [[[[ord::get_db_block] findBTerm $name] getNet] getITerms]]
  puts $reference "port $name setup [get_property $port slack_max] hold [get_property $port slack_min] pins $pins"
}
close $reference

set written $output.written
write_sdc -no_timestamp -digits 3 $written

# Early or late clock arrival of a rising edge at a register's clock pin, in ps, with the parasitics read
proc rise_arrival {pin_name clock side} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} continue
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    set arrival [expr {$arrival eq "" ? $time : ($side eq "max" ? max($arrival, $time) : min($arrival, $time))}]
  }
  $paths finish
  if {$arrival eq ""} {
    error "sdc: no $clock arrival at $pin_name"
  }
  return $arrival
}

# Statements of the written SDC, with their continuation lines
set input [open $written]
set statements {}
set statement ""
foreach line [split [string trimright [read $input] \n] \n] {
  append statement $line
  if {[string index $line end] eq "\\"} {
    append statement \n
    continue
  }
  lappend statements $statement
  set statement ""
}
close $input
file delete $written

# Port delays with a reference pin become plain numbers. The timer takes the reference register's clock arrival on
# the side of the check, late for -max and early for -min, for output delays as much as for input delays. An input
# delay adds that arrival, and an output delay subtracts it.
set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$}
set references {}
set groups {}
set output_arrivals {}
set rewritten {}
foreach statement $statements {
  if {[regexp {reference_pin} $statement]} {
    if {![regexp $pattern $statement -> command direction budget clock side flags reference port]} {
      error "sdc: unparsed statement: $statement"
    }
    if {![dict exists $references $reference $side]} {
      dict set references $reference $side [rise_arrival $reference $clock $side]
      dict set references $reference clock $clock
    }
    set arrival [dict get $references $reference $side]
    set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
    set statement [format "%s %.3f -clock \[get_clocks {%s}\] -%s %s\[get_ports {%s}\]" $command $delay $clock $side \
      $flags $port]
    dict lappend groups [list $direction $side $clock $budget $arrival $delay] $port
    if {$direction eq "output"} {
      dict set output_arrivals $port $side $arrival
    }
  }
  lappend rewritten $statement
}

# A maximum delay that ignores clock latency drops the reference register's arrival from an output delay, as clock
# latency, but it cannot drop a number. Such a bound to output ports therefore takes their late arrival off its
# value: in place where it names the ports, and in a bound of its own to the ports it reaches where it names none.
proc port_list {ports} {
  return "\[list [join [lmap port $ports {format {[get_ports {%s}]} $port}] { }]\]"
}

set statements {}
set exceptions {}
foreach statement $rewritten {
  set flat [regsub -all {\\\n\s*} $statement " "]
  if {![string match "set_max_delay -ignore_clock_latency -from *" $flat]} {
    lappend statements $statement
    continue
  }
  set value [lindex [split $flat " "] end]
  set body [string range $flat [string length "set_max_delay -ignore_clock_latency -from "] \
    end-[expr {[string length $value] + 1}]]
  set split [string first " -to " $body]
  if {$split < 0} {
    set from $body
    set to ""
  } else {
    set from [string range $body 0 [expr {$split - 1}]]
    set to [string range $body [expr {$split + 5}] end]
  }
  set targets [regexp -all -inline {get_ports \{[^\}]+\}} $to]
  set targets [lmap target $targets {string range $target 11 end-1}]
  if {[llength $targets]} {
    set arrivals [lsort -unique [lmap port $targets {
      expr {[dict exists $output_arrivals $port max] ? [dict get $output_arrivals $port max] : "none"}
    }]]
    if {$arrivals eq "none"} {
      lappend statements $statement
      continue
    }
    if {[llength $arrivals] > 1 || "none" in $arrivals} {
      error "sdc: the ports of one bound have different reference arrivals: $flat"
    }
    set bound [expr {$value - $arrivals}]
    lappend statements [format "set_max_delay -ignore_clock_latency -from %s -to %s %.3f" $from $to $bound]
    lappend exceptions [list $from $targets $value $arrivals $bound]
  } elseif {$to eq "" && [regexp {^\[get_ports \{[^\}]+\}\]$|^\[list (\[get_ports \{[^\}]+\}\] ?)+\]$} $from]} {
    lappend statements $statement
    set reached {}
    foreach end [find_timing_paths -from [subst $from] -to [get_ports [dict keys $output_arrivals]] -path_delay max \
        -group_path_count 10000 -endpoint_path_count 1] {
      set port [get_full_name [get_property $end endpoint]]
      if {[dict exists $output_arrivals $port max]} {
        dict lappend reached [dict get $output_arrivals $port max] $port
      }
    }
    dict for {arrival ports} $reached {
      set ports [lsort -dictionary -unique $ports]
      set bound [expr {$value - $arrival}]
      lappend statements [format "set_max_delay -ignore_clock_latency -from %s -to %s %.3f" $from [port_list $ports] \
        $bound]
      lappend exceptions [list $from $ports $value $arrival $bound]
    }
  } else {
    lappend statements $statement
  }
}

set sdc [open $output.new w]
puts $sdc "# $design in the $mode mode at the $corner corner, written by scripts/handoff/sdc.tcl from constraints/$mode.sdc"
puts $sdc [join $statements \n]
close $sdc
file rename -force $output.new $output

# Derivation of every number that replaced a reference pin
set notes [open $::env(NOTES) w]
puts $notes "mode $mode corner $corner"
dict for {reference figures} $references {
  set clock [dict get $figures clock]
  puts $notes [format "  %s: at_mean_arrival took the mean over its %d registers, %s ps before the parasitics were\
    read, and chose %s, whose arrivals with the parasitics follow" $clock $register_count($clock) $mean($clock) \
    $reference]
}
dict for {group ports} $groups {
  lassign $group direction side clock budget arrival delay
  set names [lrange [lsort -dictionary $ports] 0 2]
  if {[llength $ports] > 3} {
    lappend names ...
  }
  puts $notes [format "  %s delay -%s %s on %d ports (%s): %.3f %s %s arrival %.3f = %.3f ps" $direction $side $clock \
    [llength $ports] [join $names " "] $budget [expr {$direction eq "input" ? "+" : "-"}] \
    [dict get {min early max late} $side] $arrival $delay]
}
foreach exception $exceptions {
  lassign $exception from ports value arrival bound
  set names [lrange $ports 0 2]
  if {[llength $ports] > 3} {
    lappend names ...
  }
  puts $notes [format "  set_max_delay -ignore_clock_latency from %s to %d ports (%s): %.3f - late arrival %.3f = %.3f ps" \
    [regsub -all {\[get_(ports|clocks) \{|\}\]|\[list |\]$} $from ""] [llength $ports] [join $names " "] $value $arrival $bound]
}
close $notes
