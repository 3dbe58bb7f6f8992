# Damaged timing model: the timing groups of s_axis_tdata left out, so that the pixel input is not timed
lassign $argv input output
set source [open $input]
set damaged [open $output w]
set removed 0
set pin ""
set depth 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  }
  if {$depth == 0 && [string match "s_axis_tdata*" $pin] && [regexp {^\s*timing\(\) \{} $line]} {
    set depth 1
    incr removed
    continue
  }
  if {$depth > 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  puts $damaged $line
}
close $source
close $damaged
if {!$removed} {
  error "no timing group of s_axis_tdata in $input"
}
