# SETUP REPAIR AFTER LEGALIZATION
# Both corners are loaded, so repair sees slow-corner setup and fast-corner slews at once.
# Hold waits for the clock tree, since ideal clocks give no meaningful hold figures here.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 960 "Placement violations [check_placement -verbose]"
estimate_parasitics -placement
