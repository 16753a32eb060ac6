# Setup margins in ps by stage. The slack a stage reports, less its margin, is meant to land on
# the slack after extraction, so each margin is the mean of the stage's slack less the extracted
# slack of its 200 worst endpoints over the correlation runs, rounded to 5 ps. The clock tree
# reads 40 ps worse than extraction, partly because the later stages still repair its worst
# endpoints. Global route is held at 0 rather than its measured -10, because a repair that stopped
# at -3 ps there left the ECO 14 ps to recover after routing, which it could not. The detailed
# route is timed on its own extraction and keeps 0, although the ECO still gains on it.
set setup_margin(place) -5
set setup_margin(cts) -40
set setup_margin(grt) 0
set setup_margin(drt) 0

set hold_margin 10

# placement
set place_density 0.68
set place_seed 1

# routing
set layer_adjustment 0.2
