# Damaged netlist with physical cells: the ground pin of the first SRAM wired to VDD
lassign $argv input output
set source [open $input]
set damaged [open $output w]
set sram 0
set changed 0
while {[gets $source line] >= 0} {
  if {!$changed && [regexp {^ fakeram} $line]} {
    set sram 1
  }
  if {$sram && !$changed && [string match "*.VSS(VSS)*" $line]} {
    set line [string map {.VSS(VSS) .VSS(VDD)} $line]
    set changed 1
  }
  puts $damaged $line
}
close $source
close $damaged
if {!$changed} {
  error "no SRAM ground pin in $input"
}
