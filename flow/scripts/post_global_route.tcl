# REBUFFER CHAINS AND SLEW
# The repair after global routing can string rebuffer cells as well (34 in a row into
# late_diff in top-route-5, 4.8 ns), and its setup moves left 54 slew misses behind the design
# repair that ran first (rx-route-4, up to 1.15 ns at aged). The runs are removed and the
# design repair runs again, with the routing margins, on what timing repair left.
source [file join $::env(FLOW_SCRIPTS) rebuffer_runs.tcl]
global_route -start_incremental
remove_rebuffer_runs
estimate_parasitics -global_routing
repair_design_helper

# TIMING AFTER THE DESIGN REPAIR
# That design repair has no eye on timing: on the partition it put a sg13g2_buf_1 behind a
# fanout of 8 (154 fF, 0.85 ns of slew) into u_profile.fetch_data[22] and took the setup
# that the repair before it had left at +0.354 ns to -0.808 ns on its estimates (rx-s6 at
# global route). Timing is repaired once more on top of its buffers, which brought the
# same database back to +0.356 ns with 10 resized cells and one buffer.
estimate_parasitics -global_routing
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
