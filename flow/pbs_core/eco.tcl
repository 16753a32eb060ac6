# Setup and hold on the extracted wires. Where both are met with their margins, the repairs
# change nothing and no net is routed again.
repair_design
repair_timing -setup -setup_margin $setup_margin(drt)
repair_timing -hold -hold_margin $hold_margin
