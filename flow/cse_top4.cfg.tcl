# Four-slice top settings by stage
# The four-slice top takes the eight-slice top's settings and changes only what it names below, as derived in
# doc/plan.rst (section "Four-slice derivative").

source flow/cse_top.cfg.tcl

# Floorplan
# Keep the eight-slice top's height, strips, spine and channel, and take the width of two slices, one channel and
# that top's west and east margins (9.072 and 9.088 um).
set floorplan_die {0 0 339.136 216}
# Start the slices at the eight-slice top's west origin, so that each column keeps that top's phase against the M5
# straps and the straps stay clear of the update pins. Centering alone snaps to the same origin at this width, but
# would move it for any other.
set floorplan_west_x 9.072

# Spare cells in the update-port strips
# The spine's grid leaves the strips out, as in the eight-slice top. Seven clusters a strip at 47.52 um, centred on
# the die, put every point of a strip within 26.9 + 2.4 = 29.3 um of one.
set spares_strip_bottom_row {tie TIELOx1 buf1 BUFx4 nand NAND2x1}
set spares_strip_top_row {inv0 INVx1 inv1 INVx1 buf0 BUFx2 nor NOR2x1}
set spares_strip_pitch 47.52
set spares_strip_origin 27.0
set spares_strip_search {11.88 1.62}
set spares_reach_scope core

# Scan
set scan_chains {clk {16 17 18} clk_export {19}}

# Floorplan check
# Hold the west-edge pins to the eight-slice top's, so that the routes to them carry over.
set check_west_pins views/cse_top.pins

# Repeater recovery
# Keep the size of every repeater whose nets come within 2 um of a path under the margin plus 1 ps. The size swaps'
# new wires change the coupling of the nets beside them, and the router moves wires that no swap touched, so at
# every eight-slice top hold paths already under the margin lost 0.03 to 0.4 ps and failed the size swaps.
set recover_path_keepout {slack 1 distance 2}
