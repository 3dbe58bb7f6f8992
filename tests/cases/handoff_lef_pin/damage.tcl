# Damaged abstract: the pin m_axis_tready left out
lassign $argv input output
set source [open $input]
set damaged [open $output w]
set removed 0
set inside 0
while {[gets $source line] >= 0} {
  if {$line eq "  PIN m_axis_tready"} {
    set inside 1
    incr removed
  }
  if {!$inside} {
    puts $damaged $line
  }
  if {$line eq "  END m_axis_tready"} {
    set inside 0
  }
}
close $source
close $damaged
if {!$removed} {
  error "no pin m_axis_tready in $input"
}
