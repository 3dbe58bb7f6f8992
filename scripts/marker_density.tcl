# Cells of a database (DB) with their centre, area, signal pin count and master, one a line, into OUT; read by
# scripts/marker_density.py
source flow/setup.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set area [expr {[$box getDX] * double([$box getDY]) / $dbu / $dbu}]
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr pins
    }
  }
  puts $out [format "%.2f %.2f %.4f %d %s" $x $y $area $pins [$master getName]]
}
close $out
