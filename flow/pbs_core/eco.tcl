# Setup and hold on the extracted wires. Where both are met with their margins, the repairs
# change nothing and no net is routed again. Setup aims 5 ps past zero, because routing the
# changed nets again takes a few ps back.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin
