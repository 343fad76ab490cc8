# Setup repair before legalization, so that the clock tree starts from a
# placement that is near timing. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
