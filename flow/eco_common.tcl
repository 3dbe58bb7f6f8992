# Layout comparison for the routing-free ECO stages (flow/eco_swap.tcl, flow/eco_hold.tcl): a cell may take another
# master only where the two have the same outline, pins and obstructions on routing and cut layers, so that no wire
# changes
# Pin shapes of a master as a sorted list of layer and box per pin
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
# Obstructions on routing and cut layers; the threshold implant layers (LVTN, SLVTP and so on) differ by design
proc obstruction_shapes {master} {
  set shapes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      error "eco_swap: an obstruction of [$master getName] has no layer"
    }
    if {[$layer getType] ni {ROUTING CUT}} continue
    lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# Empty when MASTER and TARGET share their layout, else the reason why not
proc layout_difference {master target} {
  if {[$master getWidth] != [$target getWidth] || [$master getHeight] != [$target getHeight]} {
    return "differ in outline"
  }
  if {[pin_shapes $master] ne [pin_shapes $target]} {
    return "differ in their pin shapes"
  }
  if {[obstruction_shapes $master] ne [obstruction_shapes $target]} {
    return "differ in their obstructions"
  }
  return ""
}
