# Setup margins in ps by stage. The slack a stage reports, less its margin, is meant to land on
# the slack after extraction, so each margin is the mean of the stage's slack less the extracted
# slack of its 200 worst endpoints, rounded to 5 ps. The clock-tree and global-route stages read
# worse than extraction, partly because the later repairs still mend those endpoints, so their
# repairs may stop short of zero slack. The detailed route is timed on its own extraction and
# keeps a margin of 0, although the ECO stage still gains about 12 ps on its worst endpoints.
set setup_margin(place) 0
set setup_margin(cts) -40
set setup_margin(grt) -5
set setup_margin(drt) 0

set hold_margin 10

# placement
set place_density 0.68
set place_seed 1

# routing
set layer_adjustment 0.2
