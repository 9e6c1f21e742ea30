# Top settings by stage

# Design
set design_netlist_name synth/synth.v
set design_signal_layers {M2 M7}
set design_clock_layers {M4 M7}
set design_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Floorplan
# Make the spine 30 um, not 20. At 20 um the global routes asked about 1,000 tracks across the spine west of
# x = 160, where the framer, CRC and export FIFO sit, against 875 left at a 10% reserve on M2, M4 and M6.
set floorplan_die {0 0 667.456 216}
set floorplan_core_margin {0 0}
set floorplan_strip 5.0
# Make the column pitch 164.16 um, 38 M5 strap pitches, so that the top's M5 straps meet every slice at the
# same place and can be set between its update pins
set floorplan_channel 7.344
# Put slice origins on a 0.432 um grid, a whole number of sites and of M1, M3 and M5 pitches,
# to keep the slice pins on the top's tracks
set floorplan_block_grid 0.432
set floorplan_pin_layers {M4 M5}
# Keep the west pins off M6, where they met the M6 straps at the die edge
set floorplan_west_pin_layers {M4}
set floorplan_west_pin_span 60.0
set floorplan_row_halo {0.54 0.27}

# Taps and end caps
set taps_distance 25
# Drop the row pieces in the channels, which stay plain
set taps_row_min_width 14.0

# Power grid
set grid_rail_width 0.018
# Set the M5 straps 0.3 um or more from the slices' update pins. In the strips a strap that meets a pin column
# leaves the pin no way in.
set grid_m5 {width 0.12 spacing 0.072 pitch 4.32 offset 1.836}
set grid_m6 {width 0.288 spacing 0.096 pitch 4.32 offset 0.513}
# Set the M7 straps of each supply 5 um apart, not 10. The top's drop is read with each slice's current entering its
# M6 pins, and at a 10 um pitch the walk along those pins to the nearest M7 strap took 2.19% of the supply.
set grid_m7 {width 0.544 spacing 1.956 pitch 5.0 offset 2.0}
set grid_m6_m7_cut_pitch {0.08 0.08}
set grid_pin_layers {M7}

# Spare cells
# A cluster is 2.43 um by two rows, 1.210 um2. The final base layout of the release 1.0 design holds 4,963 um2 of
# standard cells, so 1% is 41 clusters. All but about 400 of the top's cells lie in the 30 um spine, so the clusters go
# there in two rows 15.12 um apart, 30.24 um (seven M5 strap pitches) along the spine. Their 44 clusters make 1.07%,
# and every point of the spine lies within 7.56 + 15.12 = 22.7 um of one, 23.7 um at the die's west end. The grid's
# other rows fall on the slices, and the search stops short of the strips, whose port buffers get no cluster.
set spares_vt L
set spares_bottom_row {flop SDFHx1 tie TIELOx1 xor XOR2x1 buf BUFx2}
set spares_top_row {inv0 INVx1 inv1 INVx1 nand NAND2x1 nor NOR2x1 aoi AOI22x1 oai OAI22x1}
set spares_pitch {30.24 15.12}
set spares_origin {15.12 100.56}
set spares_search {15.12 3.78}
set spares_strap_layers {M3 M4 M5}
set spares_reach_scope spine
set spares_reach_limit 30.0
set spares_share_range {0.8 1.5}

# Scan
set scan_chains {clk {32 33 34} clk_export {35}}
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_sync_first_stage *meta_q*
set scan_pin_edge west
set scan_band_height 2.16

# Global placement
set place_density 0.60

# Placement repair
set repair_buffer_ports 1
set repair_slew_margin 10
set repair_cap_margin 10
set repair_setup_margin 0

# Clock tree
set cts_wire_layer M5
set cts_max_skew 25
set cts_max_slew 50
set cts_root_gates {}
set cts_root_gate_depth 2
# Keep the top's chains in placement order. Ordered by clock leaf across the 667 um die, they grew from 3.6 to 7.6 mm
# each, and the long links took about 4,800 repair buffers on the global routes.
set cts_chains_by_leaf 0
set cts_root_gate_level 2
set cts_root_gate_buffers {}

# Keep the ungated trunk small
# Each gate's own buffers go behind it. The top's gates stay where placement put them, along a spine of over 600 um,
# and the trunk keeps the tree builder's sizes, since sizing it down cost the update inputs 10 ps of setup. A chain
# moves while the parent net's pins keep the tree builder's 50 ps, and kept chains are not shared.
set cts_clock_port clk
set cts_tree_buffers {}
set cts_gate_cluster 0
set cts_gate_chains_below 1
set cts_gate_chains_shared 0
set cts_gate_share_tolerance 5
set cts_chain_max_slew 50
set cts_trunk_resize 0
set cts_trunk_spread 15
set cts_trunk_latency 30
set cts_trunk_buffers {}

# Align the slices' clocks with the top's registers
set cts_slice_clock_align 1
set cts_slice_clock_tolerance 8
set cts_slice_clock_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}

set cts_setup_margin 10
set cts_hold_margin 5
# Let hold repair add up to 40% more cells. Under the top's tree of about 600 ps, scan links and port paths took
# more hold buffers than the default 20% allows.
set cts_hold_buffer_percent 40

# Routing
# Hold back 10% of each layer, not 25%. With 25% the global routes overflowed 12,700 tracks in the spine, whose only
# horizontal layers are M2, M4 and M6, and the detoured clock nets misled the repairs there.
set route_layer_adjustment 0.10
set route_setup_margin 5
# Repair hold to 10 ps, not 5. The update inputs into the slices read a few ps worse once extracted than on the global
# routes.
set route_hold_margin 10
# Price the global routes with layer values fitted to extraction (kohm and fF per um), not the platform's, which read
# the top's clock tree about 160 ps slow at SS. M4 to M7 lie between signal and double-spaced clock wire, because the
# global routes lay the clock trunks on M4 and M5 and the router moves them to M6 and M7.
set route_layer_resistance {M2 0.0297 M3 0.0313 M4 0.0134 M5 0.0141 M6 0.0119 M7 0.0125}
set route_layer_capacitance {M2 0.18454 M3 0.15396 M4 0.1464 M5 0.1389 M6 0.1430 M7 0.1328}
# Stop at a 45 ps miss on the global routes, not 25. With these values the global routes still read the update inputs
# into the slices up to 21 ps worse than extraction in both revisions.
set route_setup_limit 45
set route_fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Change on the routed layout
# The stage repairs misses only. Run with a margin, the hold repair also pads every end that meets hold narrowly,
# which put 2,500 buffers into a top that missed nothing. Setup is repaired to 10 ps, not 0: timed flat with the
# slices' netlists, the path from a slice's upd_ready register to its top port read 18 ps worse than through the
# slice's view, and missed by 2.3 ps with the top at +5.7 ps.
set eco_setup_margin 10
set eco_hold_margin 0
set eco_takeback_rounds 100
set eco_takeback_hold_limit 20

# Repeater recovery
# Keep 20 ps of setup at the top. The stage times the top with the slices' views in one session of three corners,
# which read the top's setup 2 to 9 ps better than the sign-off did on the same layouts.
set recover_setup_margin 20
set recover_hold_margin 10
set recover_batch 250
set recover_passes 8
# Keep swaps 5 ps clear of the margins. The wires that are routed again after a resize read up to about 2 ps worse
# once extracted than the old wires on which the swap was judged.
set recover_route_guard 5
# Take swaps back for up to four rounds of routing where the new wires put a path under its margin. The router
# also moves wires of nets that no swap touched, clock nets among them, which took an untouched scan hold path in
# the slice from 10.0 ps to 9.6 ps.
set recover_undo_rounds 4

# Reports
set report_path_count 20
set report_picture_resolution 0.25

# Floorplan check
set check_utilization {}
set check_keepout_masters fake*
set check_hold_buffer BUFx2_ASAP7_75t_R
set check_chain_count {clk 3 clk_export 1}
set check_chain_imbalance 1
set check_channel_max 12.0
# Keep every M5 strap 0.3 um or more from the update pins of the top and of the slices
set check_strap_clearance 0.3
set check_top_layer M7
