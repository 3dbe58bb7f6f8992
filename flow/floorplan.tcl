# Floorplan: outline, SRAM row, rows and taps, scan flops, pins
source flow/setup.tcl
read_physical_views
read_verilog $build_dir/synth.v
link_design $design
read_sdc constraints/flow.sdc

# Outline, 2:1 with the long side east-west. The width is the one free size, set at RTL freeze for 54% utilization
# at placement (run r06: 29,349 um2 of cells, taps and macros, with about 1% kept for later repair).
set die_width 336.6
set die_height [expr {$die_width / 2}]
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin $core_margin $core_right $core_top"
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# SRAMs, in ring order by instance name
set line_buffers {}
set maps {}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  switch [[[$block findInst $inst] getMaster] getName] {
    fakeram_256x128 { lappend line_buffers $inst }
    fakeram7_256x32 { lappend maps $inst }
  }
}
if {[llength $line_buffers] != 10 || [llength $maps] != 2} {
  error "expected ten fakeram_256x128 and two fakeram7_256x32, found [llength $line_buffers] and [llength $maps]"
}
set lb_master [[$block findInst [lindex $line_buffers 0]] getMaster]
set lb_width [expr {[$lb_master getWidth] / double($dbu)}]
set lb_height [expr {[$lb_master getHeight] / double($dbu)}]
set map_master [[$block findInst [lindex $maps 0]] getMaster]
set map_width [expr {[$map_master getWidth] / double($dbu)}]
set map_height [expr {[$map_master getHeight] / double($dbu)}]

# Five pairs of line buffers along the north edge. Each pair faces its pins (the west edge of an unmirrored macro)
# into a shared channel, so the left one is mirrored. The core width left over is spread evenly west of each pair.
set pair_width [expr {2 * $lb_width + $lb_channel}]
set pair_gap [expr {($core_right - $core_left - 5 * $pair_width - $map_channel - $map_width) / 5}]
set row_height 0.27
set core_bottom [expr {[$core yMin] / double($dbu)}]
set lb_y [expr {$core_bottom + floor(($core_top - $lb_height - $core_bottom) / $row_height) * $row_height}]
set x [expr {$core_left + $pair_gap}]
foreach {left right} $line_buffers {
  place_macro -macro_name $left -location "$x $lb_y" -orientation MY
  place_macro -macro_name $right -location "[expr {$x + $lb_width + $lb_channel}] $lb_y" -orientation R0
  set x [expr {$x + $pair_width + $pair_gap}]
}

# Map SRAMs stacked at the east end, pins facing west to the estimator. The lower one stands a halo (in whole rows)
# below the upper one: abutted, the upper macro's first pin (rd_out[0], 0.048 um above its south edge on M4) lies
# 0.048 um from the lower macro's M4 obstruction, under the 0.072 um that wide M4 needs, and no route can mend that
# (run r15's one router marker, "Metal Spacing" between u_map1.u_ram and u_map0.ram_rdata[0]).
set map_x [expr {$core_right - $map_width}]
set map_gap [expr {ceil($macro_halo / $row_height - 1e-9) * $row_height}]
place_macro -macro_name [lindex $maps 0] -location "$map_x [expr {$lb_y + $map_height}]" -orientation R0
place_macro -macro_name [lindex $maps 1] -location "$map_x [expr {$lb_y - $map_gap}]" -orientation R0

# Rows cut around the macros, with taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops in place of plain ones, so that placement times them
source flow/scan_swap.tcl

# Pins by interface: pixel input west, Bayer output east, AHB-Lite and test port south, all below the SRAM row
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
set side_top [expr {int($lb_y - $macro_halo - 5)}]
set pixel_in [ports_matching {pix_clk pix_rst_n s_axis_*}]
set bayer_out [ports_matching {m_axis_*}]
set ahb [ports_matching {fab_clk fab_rst_n ahb_*}]
set test [ports_matching {tck trst_n tms tdi tdo tdo_en test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $pixel_in -region left:10-$side_top
set_io_pin_constraint -pin_names $bayer_out -region right:10-$side_top
set_io_pin_constraint -pin_names $ahb -region bottom:[expr {int(0.10 * $die_width)}]-[expr {int(0.55 * $die_width)}]
set_io_pin_constraint -pin_names $test -region bottom:[expr {int(0.60 * $die_width)}]-[expr {int(0.90 * $die_width)}]
foreach group [list $pixel_in $bayer_out $ahb $test] {
  set_io_pin_constraint -pin_names $group -group -order
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

write_db $build_dir/floorplan.odb
