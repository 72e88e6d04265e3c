# Setup repair before legalization. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
report_tns
report_wns
