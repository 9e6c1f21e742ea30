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
