Spare-cell field
================

Release 1.1 adds a field of spare cells to both levels of both revisions, so that a fix found once the base layers
are fixed can be made in metal alone (doc/plan.rst, "Spare cells and metal-only ECOs"). The spares stage,
flow/spares.tcl, places the clusters after the macros, taps and power grid and before global placement, and fixes
them. ``make check-spares`` checks on the final layout that every placed spare is still there with its master,
place, orientation and FIRM status, that its inputs are on its cluster's tie, and the field's share and reach.

The field
---------

A cluster is two rows 2.43 um wide: SDFHx1, TIELOx1, XOR2x1 and BUFx2 below, two INVx1, NAND2x1, NOR2x1, AOI22x1 and
OAI22x1 above, all LVT, 1.21 um2 in all. Each grid point takes the nearest legal place within its search window that
is clear of placed cells, blockages and supply shapes on M3 to M5, so the macros, their keep-outs and the taps remove
some points. The figures below are from ``make check-spares`` on the final layouts (both revisions alike, except the
share, whose base is each revision's cell area).

================================= ======================== ========================
Figure                            Slice                    Top
================================= ======================== ========================
Grid pitch                        15.12 x 14.04 um         30.24 um along two rows
                                                           15.12 um apart in the
                                                           spine
Grid points, clusters placed      54, 40                   176, 44
Cells                             400                      440
Each kind (two inverters a        40 of each, 80 INVx1     44 of each, 88 INVx1
cluster)
Area                              48.41 um2                53.25 um2
Share of standard-cell area,      1.15%, 1.09%             1.00%, 1.01%
``base``, ``varlen``
Worst distance from a cell to     15.63 um (limit 16)      23.46 um, 23.71 um
its nearest cluster                                        in the spine (limit 30)
================================= ======================== ========================

The slice's grid leaves a worst distance of 15.6 um, a little over the planned 15 um, where the last-exported bank's
keep-out pushes a cluster aside, so the check allows 16 um. The top's strips, which hold the port and hold buffers of
the slices' update inputs, have no clusters: their cells lie up to 115 um from the nearest spare, and covering them at
the same pitch would take the field to about 1.6% of the top's cell area.

How the flow treats the field
-----------------------------

A cell is a spare if it has the prefix ``spare_`` and its output is open, and a tie counts with the field while it
drives spares alone. Scan swap and stitching leave spare flops out, the floorplan, cell and scan-shift checks count
spares apart, recovery skips them and the dangling-cell cleanup keeps them. The repair commands give every load of a
tie its own tie cell (640 new ties in the first trial run), so the place, clock-tree, route and ECO stages hold the
spare gates and their tie nets dont_touch around each repair and release them after. Spare flops are never marked,
because a dont_touch flop stops the tree builder.

Each check of the field was seen to fail on a bad input (``make check-spares-bad``):

=============================================== ==========================================================
Damage                                          Failing line
=============================================== ==========================================================
One spare flop moved                            ``FAIL spares in place`` (field check)
One spare NAND2 removed                         ``FAIL spares present`` (field check)
A spare flop used with its clock left on the    ``FAIL gated flops`` (cell check), naming the spare
tie
A design flop renamed ``spare_``, taken off its ``FAIL scan coverage`` (floorplan check) and
chain                                           ``FAIL cse_slice scan coverage`` (scan-shift check)
=============================================== ==========================================================

Each level beside release 1.0
-----------------------------

Figures of release 1.1 come from the recording sign-off runs and the project's checks of the development build
(runs/signoff.csv) and, for ``varlen``, from the recording runs of 63d8239 with the slice's new chain-move rule,
which the release build of 459d0cf reproduced (runs/release-1.1.rst); release 1.0's from its release build (runs/release-1.0.rst). The ECO'd tops have the same figures
as their base layers, to the tenth of a picosecond, except the hold slack of ``cse_top-base-eco1`` (+8.07 against
+8.11 ps).

=================================== ===================== ===================== ===================== =====================
Figure                              ``base`` 1.0          ``base`` 1.1          ``varlen`` 1.0        ``varlen`` 1.1
=================================== ===================== ===================== ===================== =====================
Slice setup at SS / hold at FF      +30.3 / +10.5 ps      +28.3 / +10.6 ps      +23.6 / +9.4 ps       +26.4 / +8.5 ps
Slice cell area, placed cells       4,108 um2, 25,895     4,139 um2, 26,099     4,297 um2, 27,163     4,379 um2, 27,615
Slice utilization, placed / routed  51.6% / 55.1%         52.5% / 55.5%         54.6% / 57.6%         55.4% / 58.6%
Same without spares                 \-                    51.9% / 54.8%         \-                    54.8% / 58.0%
Slice IR drop                       0.67%                 0.68%                 0.67%                 0.67%
Top setup at SS / hold at FF        +27.5 / +7.5 ps       +48.0 / +8.1 ps       +34.4 / +5.9 ps       +19.2 / +7.9 ps
Top cell area, placed cells         4,898 um2, 30,827     5,269 um2, 34,539     4,979 um2, 31,679     5,044 um2, 32,691
Top IR drop                         1.14%                 1.14%                 1.15%                 1.15%
Flat setup, func, SS                +12.5 ps              +15.1 ps              +11.9 ps              +15.2 ps
Flat hold, func and shift, FF       +7.8 ps               +8.1 ps               +6.1 ps               +8.7 ps
Core skew, flat, SS                 59.6 ps               46.8 ps               54.9 ps               51.3 ps
Idle against full-load cell power   12.75%                12.54%                13.03%                11.78%
=================================== ===================== ===================== ===================== =====================

The thin margins of release 1.0, the top's hold at FF and the flat setup at SS, are at least where they were in both
revisions. The varlen top's setup fell from +34.4 to +19.2 ps, with its worst path in the merge chain, and still meets
the 10 ps margin of the flow. The tops grew by 200 to 370 um2, most of it hold buffers: a trial of the top without
the field but with its placement seed changed moved the tree stage's hold buffers from 2,785 to 3,861, and one with
the field shifted by 7.56 um to 3,244, so the count follows small changes of placement rather than the field itself.
The grid was kept as derived, not at the luckiest offset.

The varlen slice first missed the idle-power target, at 16.35% in the development build and in the first release
build at 3e067c9. Its tree builder, on the placement that the field gives, hangs 85 of the 98 gathered clock gates
below buffers of their own, and the clock-tree stage kept 79 of those chains above their gates, where they switch
while the slice idles, because their parent nets stood over the 50 ps slew target before any move: the ungated trunk
held 121 buffers against 29 in release 1.0. Sizing up the drivers of those nets left 103 buffers and raised the
skew to 55 ps; sharing kept chains between gates joined only 5. With the moves judged at 70 ps at SS (63d8239), 72
chains move, the trunk holds 40 buffers and idle power is 11.78%; the base slice, which kept no chain, is unchanged
(runs/idle-power.rst).
