# Setup margins in ps by stage. The slack a stage reports, less its margin, is meant to land on
# the slack after extraction, so each margin is the mean of the stage's slack less the extracted
# slack of its 200 worst endpoints, rounded to 5 ps. Every stage reads worse than extraction,
# partly because the later repairs still mend those endpoints, so the margins are negative or
# zero and a stage's repair may stop short of zero slack.
set setup_margin(place) -10
set setup_margin(cts) -40
set setup_margin(grt) -5
set setup_margin(drt) 0

set hold_margin 10

# placement
set place_density 0.68
set place_seed 1

# routing
set layer_adjustment 0.2
