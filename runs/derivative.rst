Four-slice derivative
=====================

``cse_top4`` is the top of the 25.6 Tb/s engine: four copies of release 1.1's 1.125 GHz slice in two rows of two,
and the shared logic in the spine between them (doc/plan.rst, section "Four-slice derivative"). The slices are the
released layouts, built by the same scripts and held to views/release-1.1.sums, so no slice stage was tuned for the
derivative. This record gives the floorplan, the congestion of the shorter spine, the closure steps and the figures
of both revisions beside the eight-slice top's. Unless a line names another run, the figures come from the
development build of commit 49989f2 (layouts, recording sign-offs and the project's checks), whose scripts and RTL
the release build repeats.

Floorplan
---------

The outline is 339.136 x 216 um: two 156.816 um slices, one 7.344 um channel and the eight-slice top's margins of
9.072 and 9.088 um, with that top's height, 5 um strips and 30 um spine. The slices sit at x = 9.072 and 173.232 um,
the eight-slice top's first two columns, so the M5 straps keep their phase against every update pin. The floorplan
check of both revisions reads:

.. code-block:: text

   PASS pin sides: 413 of 413 pins on their edge
   PASS channels: widest 7.344 um (at most 12.0), 0 cells inside
   PASS strap clearance: 450 M5 straps and 336 update pins, nearest 0.360 um (at least 0.30), VSS strap at x = 75.216 to 75.336 um and upd0_bytes[6]
   PASS west pins: 245 of 245 west-edge pins where views/cse_top.pins has them

``make check-floorplan-top4-bad`` moves the four slices 0.432 um west, to the origin of 8.64 um that a centred
outline of 338.976 um would give, and moves ``clk`` one track north. The check failed on those two items alone:

.. code-block:: text

   FAIL strap clearance: 450 M5 straps and 336 update pins, nearest 0.194 um (at least 0.30), VSS strap at x = 92.496 to 92.616 um and u_slice2/upd_index[4]
   FAIL west pins: 244 of 245 west-edge pins where views/cse_top.pins has them, first moved: {clk (M4 0.0 95.04 0.084 95.064, reference M4 0.000 94.848 0.084 94.872)}

Spine congestion
----------------

The spine is half as long as the eight-slice top's and holds the same configuration, framing, CRC and export FIFO
at its west end, so its congestion was judged first, on the placement picture and the global routes of the first
layout. Placement (runs/cse_top4-base.place.png) packs the west 170 um of the spine, where the cells of the
configuration path, the framer and the FIFO lie under slices 0 and 2 and merge node 0, and leaves the spine east of
merge node 1 empty. The global routes have no overflow in either revision, and their tightest gcell stays under what
the eight-slice top reaches:

=============================== ======================= ======================= =======================
Global routes                   ``cse_top4-base``       ``cse_top4-varlen``     ``cse_top-base``
=============================== ======================= ======================= =======================
M2, M4, M6 usage                6.6%, 18.2%, 15.1%      6.7%, 18.3%, 15.2%      9.9%, 19.7%, 16.4%
Overflow, first and repaired    none, none              none, 1 track           8 tracks, 6 tracks
Tightest gcell                  104% at (99, 91) um     109% at (100, 121) um   111% at (163, 106) um
Share of the die above 100%     0.0%                    0.1%                    0.2%
=============================== ======================= ======================= =======================

The eight-slice column is the development build of the base-layer top at the same commit. No setting of the
eight-slice top's placement or routing needed a change, and detailed routing left no violation in either
revision.

Closure
-------

The first layout, with the eight-slice top's settings and only the outline, origins, pins, chains and strip spares
changed, met timing with room at every stage (worst slacks from the stage reports, hold at FF once the tree is
built):

=============================== ======================= =======================
Stage                           ``base``                ``varlen``
=============================== ======================= =======================
Global routes                   +65.2 / +3.7 ps         +51.4 / +4.3 ps
Repaired, global routes         +70.5 / +10.0 ps        +59.3 / +10.1 ps
Extracted, routed               +71.4 / +8.5 ps         +56.7 / +8.8 ps
=============================== ======================= =======================

The one closure step that the derivative needed is in repeater recovery. At every top so far the size swaps put a
few FF hold paths under the stage's margin, so those tops kept their Vt swaps alone, and the first layouts of
``cse_top4`` did too (3 paths under the margin in ``base`` after one round of taking swaps back). The cause is the
routing, not the swaps' own paths: the resized repeaters' new wires change the coupling of the nets beside them,
and the router moves wires of nets that no swap touched, so hold paths that ``eco.odb`` already has under the 10 ps
margin lose a few tenths of a ps, which the stage does not allow (runs/recovery.rst, section "Why the size swaps fail
at the tops", with the three forms of the fix). The derivative sets ``recover_path_keepout {slack 1 distance 2}``,
which holds at their size the repeaters within 2 um of a net of a path under the margin plus 1 ps. Both revisions
then hand on Vt and size swaps, with no path under the margin:

=============================== ======================= =======================
Repeater recovery               ``base``                ``varlen``
=============================== ======================= =======================
Endpoints kept, their nets      54, 197                 46, 170
Repeaters held at their size    7,897 of 8,372          8,337 of 8,813
Repeaters changed (in size)     400 (4)                 338 (0)
Repeater leakage, TT            3.675 to 2.568 uW       4.611 to 2.906 uW
Final layout                    Vt and size swaps       Vt and size swaps
=============================== ======================= =======================

The keep-out makes the size swaps pass, but it leaves almost nothing to resize, because the endpoints near the hold
margin share the clock trunk and the spine's leaf nets. The leakage that the size swaps could save is set by the
endpoints that the ECO stage leaves near the margin, which is left open.

Equivalence
-----------

Beside the sign-off's own proof, ``make equiv-top4`` proved the routed netlist of each revision equal to the RTL of
``cse_top4``, with the scan enable held low and the slices compared at their pins (exit 0 in 6 s in both). The
verdict lines are in tools/README.rst.

The first sign-off of ``cse_top4-base``, before the bench took the slice count, passed its layout, timing,
equivalence and DRC checks and failed the bench, gate-level and mutant checks, whose bench still instantiated the
eight-slice top ("cse_top4 must stand once, as dut"). It decided nothing else and was not recorded.

Figures
-------

Both revisions gave SIGNOFF PASS in their recording sign-offs (29 checks passed; frozen, antenna, rebuilt, faults and
record not applicable), and every project check passed at four slices. The eight-slice column is release 1.1's ECO'd
top (459d0cf), which releases 1.2 and 1.3 reproduce byte for byte.

=========================================== ============== ======================== ========================
Target                                      Limit          ``cse_top4``, ``base``,  ``cse_top-REV-eco1``,
                                                           ``varlen``               ``base``, ``varlen``
=========================================== ============== ======================== ========================
Setup at SS, top sign-off                   888.89 ps      +70.0, +56.0 ps          +48.0, +19.2 ps
Hold at FF, top sign-off                    0 ps slack     +8.2, +9.0 ps            +8.1, +7.9 ps
Flat setup, func mode at SS                 0 ps slack     +15.1, +15.2 ps          +15.1, +15.2 ps
Flat hold at FF, both modes                 0 ps slack     +8.5, +8.8 ps            +8.1, +8.7 ps
Core skew, flat, worst corner               100 ps         42.1, 44.2 ps (SS)       46.8, 51.3 ps (SS)
Export skew, flat, worst corner             80 ps          8.7, 6.2 ps (FF)         13.6, 13.8 ps (FF)
IR drop, top                                2%             1.14%, 1.15%             1.14%, 1.15%
Idle against full-load cell power           15%            13.40%, 12.65%           12.54%, 11.78%
SLVT share of the top's cells               32%            0.8%, 1.0%               0.8%, 2.2%
Top flops behind clock gates                85%            96.8%, 96.8%             96.7%
Spare field share, reach                    0.8 to 1.5%,   0.99%, 0.97%;            1.00%, 1.04%;
                                            30 um          24.7, 24.5 um (all       spine only
                                                           cells)
Channels                                    12 um          7.344 um, no cells       7.344 um, no cells
Strap to update pin, M5                     0.3 um         0.360 um                 \-
Die area                                    73,300 um2     73,253.4 um2             144,170.5 um2
Top cells at synthesis                      24,000         11,549, 11,549           16,802, 16,802
Snapshot, command to done status            1,040 cycles   1,037, 1,037             1,037, 1,037
Updates accepted outside, during scans      100%, 75%      100%, 75%                100%, 75%
Mutants caught, all and control             26 of 30,      27 of 30, 19 of 20;      29 of 30; 19 and 17
                                            14 of 20       27 of 30, 17 of 20       of 20
Line and branch coverage                    90%            100%, 99.7%              100%, 99.7% and 99.8%
=========================================== ============== ======================== ========================

The top's worst setup paths are an update input into slice 0 (``base``) and a slice output into the broadcast's
inbound register (``varlen``), both with more room than in the eight-slice top, whose worst paths run along the
longer spine. The flat setup equals the eight-slice figure because the worst flat path lies inside a slice, which is
the same layout. Hold at FF stays the thinnest margin: the worst paths are scan links into the broadcast's busy
register (``base``, +8.2 ps) and in the configuration transmitter (``varlen``, +9.0 ps). runs/paths/ holds the worst
setup and hold paths of each top's release sign-off. The mutant scores are
those of the recording runs. The bench cases added afterwards for their survivors (runs/mutants.rst) took both
revisions to 28 of 30 and 19 of 20 in the release build of 8fbbf52, whose four-slice layouts equal these byte for byte
(runs/release-1.3.rst).
