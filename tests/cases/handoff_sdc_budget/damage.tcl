# Damaged standalone SDC: the Bayer output's setup budget left at 578 ps, as if the reference register's clock
# arrival had not been taken off
lassign $argv input output
set source [open $input]
set damaged [open $output w]
set changed 0
while {[gets $source line] >= 0} {
  if {[regexp {^set_output_delay \S+ -clock \[get_clocks \{pix_clk\}\] -max .*m_axis_tdata} $line]} {
    regsub {^set_output_delay \S+} $line {set_output_delay 578.000} line
    incr changed
  }
  puts $damaged $line
}
close $source
close $damaged
if {!$changed} {
  error "no setup output delay of m_axis_tdata in $input"
}
