# Top settings of the 1.2 GHz grade
# Read after flow/cse_top.cfg.tcl, and only in the 1.2 GHz grade. Each setting here adds to or replaces one of
# that file and is a closure means of the grade, derived in doc/plan.rst (section "1.2 GHz grade").

# Spare cells in the update-port strips
# Give the 5 um strips north and south of the slices clusters of their own. The spine's grid leaves them out, and
# their port and hold buffers lay up to 115 um from a cluster. A strip cluster is 0.918 um by two rows, 0.481 um2, and
# holds what a fix on a port or hold buffer takes: BUFx2 for delay, BUFx4 for drive, two inverters, NAND2 and NOR2 to
# gate or force an update line, and the tie. At 47.52 um (11 M5 strap pitches) along the middle of each strip, 14
# clusters a strip put every point of a strip within 23.76 + 2.4 = 26.2 um of one, 27.4 um at the die's east end.
set spares_strip_bottom_row {tie TIELOx1 buf1 BUFx4 nand NAND2x1}
set spares_strip_top_row {inv0 INVx1 inv1 INVx1 buf0 BUFx2 nor NOR2x1}
set spares_strip_pitch 47.52
set spares_strip_origin 23.76
set spares_strip_search {11.88 1.62}
# Hold the reach limit over every cell of the top, strips included. The 28 strip clusters are worth 11 spine clusters,
# so the field is 55 clusters' worth where the spine's range of 0.8% to 1.5% was set for 41, and the range grows by
# 55 / 41 to 1.1% to 2.0%.
set spares_reach_scope core
set spares_share_range {1.1 2.0}

# Cell check
# SLVT leaks about 98 times as much as RVT, so its share stays within the grade's budget, well under the 32% cap.
set check_slvt_budget 18

# Clock tree
# Aim the slices' clocks 10 ps behind the top registers' mean. Aligned to the mean itself, they ended up to 20 ps ahead
# of it at SS once routed, and the update inputs, which count their budget from that mean, missed by 3.5 ps.
set cts_slice_clock_target 10
