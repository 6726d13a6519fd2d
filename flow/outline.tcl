# Outline of osuna_pme, fixed at RTL freeze (plan, Outline)
# The margin to the die is a whole number of rows, sites and M4/M5 tracks, so that tracks, rows
# and macro pins line up from the origin.
set core_width 211.842
set core_height 141.210
set margin 2.160
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
