# Setup repair right after legalization, so that the placed database handed to the clock
# tree already carries it and the placed timing reports mean something.
source [file join $::env(FLOW_SCRIPTS) corner_rc.tcl]
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
optimize_mirroring
check_placement -verbose
