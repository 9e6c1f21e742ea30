# Slice settings by stage

# Design
set design_netlist_name synth/synth.v
set design_signal_layers {M2 M6}
set design_clock_layers {M4 M6}
set design_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Floorplan
set floorplan_die {0 0 156.816 88}
# The y margin leaves 313 rows (84.51 um), room for the 84.0 um banks on the 48 nm pin grid
set floorplan_core_margin {1.08 1.62}
# Make channels between macros 260 sites wide, which leaves tapped rows for the 5 um keep-out
set floorplan_macro_channel 14.04
set floorplan_keepout 5.0
set floorplan_keepout_density 50
set floorplan_shadow_pattern *shadow*
set floorplan_last_exported_pattern *last_exported*
set floorplan_west_pair_pattern *bytes*
set floorplan_east_pair_pattern *packets*
set floorplan_outer_pins {upd_*}
set floorplan_drain_pins {drain_*}
set floorplan_drain_span 30.0
set floorplan_pin_layers {M4 M5}
set floorplan_row_halo {1.0 1.0}

# Taps and end caps
set taps_distance 25
set taps_row_min_width 0

# Power grid
set grid_rail_width 0.018
set grid_m5 {width 0.12 spacing 0.072 pitch 4.32 offset 0.30}
set grid_m6 {width 0.288 spacing 0.096 pitch 4.32 offset 0.513}
set grid_pin_layers {M6}

# Spare cells
# A cluster is 2.43 um by two rows, 1.210 um2. The final base layout of release 1.0 holds 4,177 um2 of standard cells
# (55.1% of 7,581 um2), so 1% is 35 clusters, one for each 217 um2 outside the macros: a 14.7 um square grid, which
# would leave every cell within 14.7 um of a cluster. The macros and their keep-outs take grid points away and push
# others aside, so the grid is 15.12 by 14.04 um (52 rows). Its 40 clusters make 1.16%, and every row lies within
# 15.6 um of one, which the field check holds to 16 um. A grid point takes the legal spot nearest to it within half a
# pitch.
set spares_vt L
set spares_bottom_row {flop SDFHx1 tie TIELOx1 xor XOR2x1 buf BUFx2}
set spares_top_row {inv0 INVx1 inv1 INVx1 nand NAND2x1 nor NOR2x1 aoi AOI22x1 oai OAI22x1}
set spares_pitch {15.12 14.04}
set spares_origin {25.36 8.64}
set spares_search {7.56 7.02}
set spares_strap_layers {M3 M4 M5}
set spares_reach_scope core
set spares_reach_limit 16.0
set spares_share_range {0.8 1.5}

# Scan
set scan_chains {clk {0 1 2 3}}
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_sync_first_stage *meta_q*
set scan_pin_edge south
set scan_band_height 2.16

# Global placement
set place_density 0.60

# Placement repair
set repair_buffer_ports 0
set repair_slew_margin 10
set repair_cap_margin 10
set repair_setup_margin 0

# Clock tree
set cts_wire_layer M5
set cts_max_skew 25
set cts_max_slew 50
set cts_root_gates {u_zone_gate.u_icg u_pipe_gate.u_icg}
set cts_root_gate_depth 2
set cts_chains_by_leaf 1
set cts_root_gate_level 2
set cts_root_gate_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# Keep the ungated trunk small
# The trunk switches in every cycle, idle or not. The gates on it are gathered at their mean location before the
# tree is built, each gate's own buffers go behind it, and the trunk is sized down while its sinks' arrivals move
# together within cts_trunk_spread and by no more than cts_trunk_latency. A chain moves while the parent net's pins
# keep cts_chain_max_slew at the slow corner by the placement estimate. The tree builder leaves many varlen trunk
# nets over its own 50 ps target before any move; with 70 ps the routed varlen slice's worst clock pin reads 37.7 ps
# at the typical corner, where the sign-off allows 60 (runs/idle-power.rst). Sharing kept chains is off.
set cts_clock_port clk
set cts_tree_buffers {}
set cts_gate_cluster 1
set cts_gate_chains_below 1
set cts_gate_chains_shared 0
set cts_gate_share_tolerance 5
set cts_chain_max_slew 70
set cts_trunk_resize 1
set cts_trunk_spread 15
set cts_trunk_latency 30
set cts_trunk_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R
  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# The slice holds no blocks
set cts_slice_clock_align 0
set cts_slice_clock_tolerance 8
set cts_slice_clock_buffers {}

set cts_setup_margin 10
set cts_hold_margin 10
set cts_hold_buffer_percent 20

# Routing
set route_layer_adjustment 0.25
set route_setup_margin 5
set route_hold_margin 5
# Price the global routes with the top's layer values. The platform's values read the slice's clock tree about 19 ps
# slow at SS and its paths under 100 ps of slack about 10 ps worse than extraction.
set route_layer_resistance {M2 0.0297 M3 0.0313 M4 0.0134 M5 0.0141 M6 0.0119 M7 0.0125}
set route_layer_capacitance {M2 0.18454 M3 0.15396 M4 0.1464 M5 0.1389 M6 0.1430 M7 0.1328}
set route_setup_limit 25
set route_pin_column_blockage 0.12
set route_fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Change on the routed layout
# The stage repairs misses only. Run with a margin, the hold repair also pads every end that meets hold narrowly,
# which put 2,500 buffers into a top that missed nothing.
set eco_setup_margin 0
set eco_hold_margin 0
set eco_takeback_rounds 100
set eco_takeback_hold_limit 20

# Repeater recovery
set recover_setup_margin 10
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
set report_picture_resolution 0.2

# Floorplan check
set check_utilization {base 50 varlen 54}
set check_utilization_tolerance 4
# Keep the utilization miss open. Staging's frame descriptors, one a row, add about 520 um2 of cells, and the outline
# is held at 13,800 um2.
set check_open {utilization "open: staging's 64 frame descriptors in the fixed outline (runs/staging.rst)"}
set check_keepout 5.0
set check_keepout_masters fake*
set check_hold_buffers_per_pin 5
set check_hold_buffer BUFx2_ASAP7_75t_R
set check_chain_count {clk 4}
set check_chain_imbalance 1
set check_top_layer M6
