# setup repair on the legal placement, ahead of the tree
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
check_placement
estimate_parasitics -placement
