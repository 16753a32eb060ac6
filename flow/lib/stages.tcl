# Setup margins in ps by stage. The slack a stage reports, less its margin, is meant to land on
# the slack after extraction, so each value is the average optimism that stage showed. They are
# first guesses until the routed runs are correlated.
set setup_margin(place) 45
set setup_margin(cts) 30
set setup_margin(grt) 15
set setup_margin(drt) 0

set hold_margin 10

# placement
set place_density 0.68
set place_seed 1

# routing
set layer_adjustment 0.2
