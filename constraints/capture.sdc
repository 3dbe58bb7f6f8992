# Scan capture mode
set mode capture

# Test clock through the muxes
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free: it switches between the last shift and the capture of every pattern, so its paths to the
# scan flops' and clock gates' SE pins are timed here on its tck budget, setup and hold. The capture paths through D
# are timed as with scan_en at 0, and the shift paths through SI, which shift mode also times, are timed beside them.

source constraints/rmsc.sdc
