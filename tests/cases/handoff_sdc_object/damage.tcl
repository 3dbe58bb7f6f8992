# Damaged standalone SDC: the setup input delay of s_axis_tvalid names a port that does not exist
lassign $argv input output
set source [open $input]
set damaged [open $output w]
set changed 0
while {[gets $source line] >= 0} {
  if {[regexp {^set_input_delay .* -max .*\[get_ports \{s_axis_tvalid\}\]$} $line]} {
    set line [string map {s_axis_tvalid s_axis_valid} $line]
    incr changed
  }
  puts $damaged $line
}
close $source
close $damaged
if {!$changed} {
  error "no setup input delay of s_axis_tvalid in $input"
}
