# LEF abstract of the routed database (DB) into LEF
read_db $::env(DB)
set block [ord::get_db_block]
set name [$block getName]
set units [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]

set raw $::env(LEF).raw
write_abstract_lef $raw

# The abstract as written gives every supply shape from M1 up as a pin and obstructs every layer, implants included.
# We keep the signal pins as they are, reduce VDD and VSS to their M8 and M9 straps, and obstruct M1 to M7 over the
# whole outline, since the block routes signals on all of them.
set strap_layers {M8 M9}
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}
set supplies {VDD VSS}

set input [open $raw]
set output [open $::env(LEF).new w]
set section top
set after_via 0
set strap_count [dict create]
while {[gets $input line] >= 0} {
  switch $section {
    top {
      if {[regexp {^VIA (\S+)} $line -> via]} {
        set section via
      } elseif {$line eq "MACRO $name"} {
        puts $output $line
        puts $output "  CLASS BLOCK ;"
        puts $output "  FOREIGN $name 0 0 ;"
        puts $output "  ORIGIN 0 0 ;"
        puts $output [format "  SIZE %.3f BY %.3f ;" $width $height]
        puts $output "  SYMMETRY X Y ;"
        set section header
      } elseif {$line ne "" || !$after_via} {
        puts $output $line
      }
      set after_via 0
    }
    via {
      if {$line eq "END $via"} {
        set section top
        set after_via 1
      }
    }
    header {
      if {[regexp {^  PIN (\S+)} $line -> pin]} {
        set section [expr {$pin in $supplies ? "supply" : "pin"}]
        set keep 1
        puts $output $line
      } elseif {$line eq "  OBS"} {
        set section obs
      } elseif {$line eq "END $name"} {
        puts $output "  OBS"
        foreach layer $obstructed_layers {
          puts $output "    LAYER $layer ;"
          puts $output [format "      RECT 0 0 %.3f %.3f ;" $width $height]
        }
        puts $output "  END"
        puts $output $line
        set section top
      }
    }
    supply {
      if {[regexp {^      LAYER (\S+) ;} $line -> layer]} {
        set keep [expr {$layer in $strap_layers}]
      } elseif {[regexp {^      VIA } $line]} {
        continue
      } elseif {[regexp {^    (PORT|END)$} $line]} {
        set keep 1
      } elseif {$line eq "  END $pin"} {
        set section header
        set keep 1
      } elseif {$keep && [regexp {^\s+(RECT|POLYGON) } $line]} {
        dict incr strap_count "$pin $layer"
      }
      if {$keep} {
        puts $output $line
      }
    }
    pin {
      puts $output $line
      if {$line eq "  END $pin"} {
        set section header
      }
    }
    obs {
      if {$line eq "  END"} {
        set section header
      }
    }
  }
}
close $input
close $output

# Each supply must come out with straps on both top layers
foreach supply $supplies {
  foreach layer $strap_layers {
    if {![dict exists $strap_count "$supply $layer"]} {
      error "abstract: $supply has no $layer strap in the written abstract"
    }
    puts "abstract: $supply [dict get $strap_count "$supply $layer"] straps on $layer"
  }
}
file rename -force $::env(LEF).new $::env(LEF)
file delete $raw
