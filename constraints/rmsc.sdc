# RMSC constraints for every mode, in ps and fF; the mode's own file sets $mode and its case analysis first

set test_clocks [expr {$mode in {shift capture}}]

# Clocks
if {$test_clocks} {
  create_clock -name tck -period 10000 [get_ports tck]
  set_clock_uncertainty -setup 300 [get_clocks tck]
} else {
  create_clock -name pix_clk -period 888.88 [get_ports pix_clk]
  create_clock -name fab_clk -period 1876.1 [get_ports fab_clk]
  create_clock -name tck -period 10000 [get_ports tck]
  set_clock_uncertainty -setup 26.7 [get_clocks pix_clk]
  set_clock_uncertainty -setup 56.3 [get_clocks fab_clk]
  set_clock_uncertainty -setup 300 [get_clocks tck]
}
set_clock_uncertainty -hold 8 [all_clocks]

# Test clock muxes
if {!$test_clocks && $mode ne "flow"} {
  # Cut the test clock arm in the functional modes. Case analysis on test_mode alone leaves tck in the timer's
  # clock network, which then reports every register with two clocks.
  set_disable_timing -from B1 -to Y [get_cells *clock_mux.u_mux]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays take twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

if {$test_clocks} {
  # Scan shift and capture, every port against the test clock
  set test [at_mean_arrival tck]
  set_input_delay {*}$test -max 4000 [all_inputs -no_clocks]
  set_input_delay {*}$test -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$test -max 4000 [all_outputs]
  set_output_delay {*}$test -min 0 [all_outputs]
} else {
  # Pixel input, AXI4-Stream
  set pixel [at_mean_arrival pix_clk]
  set pixel_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
  set_input_delay {*}$pixel -max 400 $pixel_in
  set_input_delay {*}$pixel -min 0 $pixel_in
  set_output_delay {*}$pixel -max 400 [get_ports s_axis_tready]
  set_output_delay {*}$pixel -min 0 [get_ports s_axis_tready]

  # Bayer output, AXI4-Stream
  set bayer_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
  set_output_delay {*}$pixel -max 578 $bayer_out
  set_output_delay {*}$pixel -min 0 $bayer_out
  set_input_delay {*}$pixel -max 578 [get_ports m_axis_tready]
  set_input_delay {*}$pixel -min 0 [get_ports m_axis_tready]

  # Pixel reset
  # It has no budget of its own, so its delay counts from the port. Taken at the registers' mean clock arrival, as
  # the clocked ports are, it would also carry the tree's insertion delay into its bound below.
  set_input_delay -clock pix_clk 0 [get_ports pix_rst_n]
  # It asserts asynchronously and is released through the reset synchronizer, so only its delay is bounded
  set_max_delay 888.88 -ignore_clock_latency -from [get_ports pix_rst_n]
  # Hold is not defined for an asynchronous input
  set_false_path -hold -from [get_ports pix_rst_n]

  # AHB-Lite slave, HRESETn with it
  set fabric [at_mean_arrival fab_clk]
  set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
  set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
  set_input_delay {*}$fabric -max 938.05 $ahb_in
  set_input_delay {*}$fabric -min 0 $ahb_in
  set_output_delay {*}$fabric -max 938.05 $ahb_out
  set_output_delay {*}$fabric -min 0 $ahb_out

  # Test port
  set test [at_mean_arrival tck]
  set test_in [get_ports {trst_n tms tdi test_mode scan_en scan_in[*]}]
  set test_out [get_ports {tdo tdo_en scan_out[*]}]
  set_input_delay {*}$test -max 4000 $test_in
  set_input_delay {*}$test -min 0 $test_in
  set_output_delay {*}$test -max 4000 $test_out
  set_output_delay {*}$test -min 0 $test_out

  # Scan ports on the functional clocks
  # A flop takes scan_in only while scan_en is 1, and then every register runs on tck. In the functional modes these
  # paths carry nothing, so they keep only tck's period as a bound, and repair leaves them alone. Hold from the test
  # clock is already false by the crossing below.
  if {$mode eq "flow"} {
    set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_clocks {pix_clk fab_clk}]
  } else {
    set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks {pix_clk fab_clk}]
  }
  # scan_out needs no exception: every chain ends on a test clock flop

  # Clock crossings
  # Every crossing goes through a synchronizer or is held data qualified by one, so each direction is bounded by
  # the faster clock's period and has no hold check.
  # Configuration from the fabric clock into the pixel clock
  set_max_delay 888.88 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks pix_clk]
  # Hold is not defined between asynchronous clocks
  set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks pix_clk]
  # Status and interrupt from the pixel clock into the fabric clock
  set_max_delay 888.88 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks fab_clk]
  # Hold is not defined between asynchronous clocks
  set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks fab_clk]
  # BIST start from the test clock into the pixel clock
  set_max_delay 888.88 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks pix_clk]
  # Hold is not defined between asynchronous clocks
  set_false_path -hold -from [get_clocks tck] -to [get_clocks pix_clk]
  # BIST result and log from the pixel clock into the test clock
  set_max_delay 888.88 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks tck]
  # Hold is not defined between asynchronous clocks
  set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks tck]

  # Fabric and test clocks have no crossing of their own. With test_mode left free for implementation, though, tck
  # also reaches the fabric registers through their clock mux.
  if {$mode eq "flow"} {
    # scan_en and test_mode change only while every register runs on tck, so their paths to registers on the
    # functional clocks are false. Without this the crossing bounds would hold a port timed at 40% of tck to 888 ps.
    set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks {pix_clk fab_clk}]
    # Pixel and AHB ports on tck. In the functional and BIST modes the test arm of the clock muxes is cut, and in
    # shift and capture these ports are timed against tck by those modes' own budgets, which hold repair reads
    # mode by mode. The port budgets against tck through the muxes belong to no mode, and they bound the input
    # port registers so tightly that setup repair could not fix them and hold repair left them alone.
    set_false_path -from [concat $pixel_in [get_ports m_axis_tready] $ahb_in] -to [get_clocks tck]
    set_false_path -from [get_clocks tck] -to [concat [get_ports s_axis_tready] $bayer_out $ahb_out]
    # Fabric registers launched by one clock and captured by the other
    set_max_delay 1876.1 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks tck]
    # Hold is not defined between asynchronous clocks
    set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks tck]
    # Fabric registers launched by one clock and captured by the other
    set_max_delay 1876.1 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks fab_clk]
    # Hold is not defined between asynchronous clocks
    set_false_path -hold -from [get_clocks tck] -to [get_clocks fab_clk]
  }
}
