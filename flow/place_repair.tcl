# setup repair on the legal placement, ahead of the tree
estimate_parasitics -placement
repair_timing -setup -verbose

# rebuffering can gather scan_en's loads onto one wide net, and the scan_en tree keeps
# at most 64 loads a net, so fanout is repaired once more (clock nets are left alone)
set_max_fanout 64 [current_design]
repair_design
detailed_placement
check_placement
estimate_parasitics -placement
