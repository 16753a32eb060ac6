# Setup and hold on the extracted wires. Where both are met with their margins, the repairs
# change nothing and no net is routed again. Setup aims 5 ps past zero, because routing the
# changed nets again takes a few ps back.
# The scan controls are constants in the case analysis, so the timer reports no slew on their
# nets, while sign-off judges those nets too (31 pins up to 417 ps at SS in run r13). Their case
# analysis is lifted for the design repair and set again for timing.
unset_case_analysis [get_ports $scan_control_ports]
repair_design
set_case_analysis 0 [get_ports $scan_control_ports]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin
