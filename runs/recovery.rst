Repeater recovery in the final layout
=====================================

Repeater recovery is now the last layout stage at both levels. It reads the ECO stage's routed layout (``eco.odb``),
swaps the repeaters that repair added to a slower Vt and then to a smaller size, and writes ``recover.odb``, filled
and checked. ``final.odb`` and ``final.def`` are copies of it, so the GDS, the extracted netlist and parasitics, the
slice's views and the top built against them all come from the layout that recovery hands on. Buffers and
inverters on clock nets, the netlist's own cells, the port buffers and every cell between a port and its first
register are never swapped. At the slice those cells set the setup and hold times that the top reads from the slice's
views, and the update inputs have the least to spare there. As in Repeater Optimization
Methodologies for Custom CPU Designs, Chapter 4, a change is kept only where every corner keeps its margin.

How the stage decides
---------------------

You run the stage with ``make slice-recover`` or ``make top-recover``, and every target that needs ``final.odb``
runs it too. The Vt swaps come first. They keep every wire, so their layout is extracted with the same parasitics on
which the swaps were judged. The size swaps follow on a clean Vt layout. Their cells are legalized, the nets on them
are routed again, and the layout is filled, extracted and timed.

Each layout is timed on its extracted wires at SS, TT and FF, one scene per corner, and every endpoint is held to
its margin with no tolerance:

=============================================== ==========================================================
Endpoint in ``eco.odb``                         Passes in the recovered layout when
=============================================== ==========================================================
At or above 10 ps, setup or hold, any corner    its slack is at least 10 ps at that corner
Under 10 ps at a corner                         it loses no slack at that corner
=============================================== ==========================================================

The margin is 10 ps in the slice and for hold at the top, and 20 ps for setup at the top, because the stage times the
top with the slices' views in one session of three corners, which read the top's setup 2 to 9 ps better than the
sign-off did on the same layouts.

When the routed size swaps put a path under its margin, the stage takes back the size swaps that drive or load a
net of the path, or, if there are none, the resized cell nearest the path's end. It routes, extracts and checks
again, for at most ``recover_undo_rounds`` rounds (4). The stage then hands on the first of these layouts that is no
worse than ``eco.odb`` on any target: the Vt and size swaps, the Vt swaps alone, or ``eco.odb`` itself. A layout is
worse when a path misses, the router leaves violations, its own check or the antenna check finds more than in
``eco.odb``, slew, capacitance or fanout violations rise, or the utilization rises. The line of
``reports/recover_summary.txt`` that starts with ``final layout:`` names the choice and the reason, and make prints it
when it copies the final layout.

================================= ===========================================================================
File in the level's build folder  Contents
================================= ===========================================================================
``recover.odb``, ``recover.def``  The layout handed on, with fill
``recover_vt.odb``,               Candidates not handed on, kept for study
``recover_size.odb``,
``recover_eco.odb``
``reports/recover_summary.txt``   Timing of every layout at every corner, figures, the choice
``reports/recover_changes.txt``   Every repeater changed in the final layout, with its old master
``reports/recover_misses.txt``    The paths under their margin, with the slack they had to keep
``reports/recover_undo.txt``      The size swaps taken back, round by round, with the path each was for
================================= ===========================================================================

In the release build
--------------------

The release build of commit 5141db6 (runs/release-1.0.rst) ran the stage in the flow at both levels of both revisions:
the slices first, their views written from the recovered layouts, then each top placed, routed and recovered against
those views. The table gives ``reports/recover_summary.txt`` of each level's build folder: "ECO" is the stage's input
(``eco.odb`` with fill) and "final" the layout it handed on. Power here is the stage's own figure at the typical corner,
without the workload; slacks are worst slacks in ps at SS / TT / FF, by the stage's timing on extracted wires.

=================================== =============== =============== =============== ===============
Slice                               ``base`` ECO    ``base`` final  ``varlen`` ECO  ``varlen`` final
=================================== =============== =============== =============== ===============
Swaps handed on                     \-              Vt and size     \-              Vt and size
Repeaters changed (in size)         \-              824 (662)       \-              1,059 (728)
Repeater area (um2)                 329.32          308.12          331.78          310.93
Repeater leakage (uW)               2.326           0.407           3.043           0.477
Standard-cell leakage (uW)          26.434          24.515          24.620          22.054
Standard-cell power (mW)            31.854          31.577          32.940          32.664
Routed utilization                  55.34%          55.07%          57.83%          57.55%
Setup, SS / TT / FF                 42.8 / 171.8 /  12.4 / 171.3 /  34.5 / 165.6 /  11.9 / 165.5 /
                                    227.4           226.6           221.5           221.4
Hold, SS / TT / FF                  31.3 / 19.8 /   31.4 / 19.8 /   28.5 / 18.4 /   27.3 / 18.3 /
                                    11.0            10.8            10.1            10.0
=================================== =============== =============== =============== ===============

=================================== =============== =============== =============== ===============
Top                                 ``base`` ECO    ``base`` final  ``varlen`` ECO  ``varlen`` final
=================================== =============== =============== =============== ===============
Swaps handed on                     \-              Vt only         \-              Vt only
Repeaters changed (in size)         \-              787 (0)         \-              868 (0)
Repeater area (um2)                 1,137.47        1,137.47        1,217.58        1,217.58
Repeater leakage (uW)               8.368           5.356           13.712          9.363
Standard-cell leakage (uW)          32.100          29.088          37.756          33.407
Standard-cell power (mW)            19.354          19.327          21.788          21.744
Setup, SS / TT / FF                 21.7 / 150.2 /  21.7 / 150.2 /  37.6 / 144.7 /  27.9 / 144.7 /
                                    212.4           212.4           205.5           205.5
Hold, SS / TT / FF                  21.4 / 13.0 /   21.4 / 13.0 /   19.7 / 12.7 /   19.7 / 12.7 /
                                    7.8             7.8             6.1             6.1
=================================== =============== =============== =============== ===============

Both slices handed on their size swaps; in ``varlen`` the stage took back 4 of them first. Both tops handed on the Vt
swaps alone: after four rounds of taking swaps back (51 in ``base``, 105 in ``varlen``), 5 and 8 paths stayed under
the top's margin, as in the development runs below. The sign-off command then judged these final layouts, and every
project check ran on them (runs/release-1.0.rst). Standard-cell power of the whole design on the workload, measured
by ``make idle-power`` on the final layouts, is in that record; the development runs below give the same measure
before and after recovery.

Results on the closure builds (development)
-------------------------------------------

All four configurations were recovered from the ECO layouts of the signed-off builds (runs/closure.rst) with the
stage as it stands here. The slices ran first. Their views were written again from the recovered layouts, and each top's ``eco.odb``
was then recovered against them. The "ECO" columns are the stage's own timing of ``eco.odb`` with fill, and the
"final" columns the layout handed on, both from ``reports/recover_summary.txt`` in the recovery build's folders
``cse_slice-base``, ``cse_slice-varlen``, ``cse_top-base`` and ``cse_top-varlen``. Leakage is the stage's figure at
the typical corner. Slacks are worst slacks in ps at SS / TT / FF.

=================================== =============== =============== =============== ===============
Slice                               ``base`` ECO    ``base`` final  ``varlen`` ECO  ``varlen`` final
=================================== =============== =============== =============== ===============
Swaps handed on                     \-              Vt only         \-              Vt and size
Repeaters changed (in size)         \-              272 (0)         \-              1,347 (1,172)
Repeater area (um2)                 333.68          333.68          324.58          287.50
Repeater leakage (uW)               1.252           0.430           4.007           0.349
Standard-cell leakage (uW)          21.484          20.662          30.961          27.303
Routed utilization                  55.4%           55.4%           57.8%           57.4%
Setup, SS / TT / FF                 30.0 / 179.9 /  16.1 / 179.9 /  49.4 / 183.0 /  11.8 / 182.0 /
                                    231.0           231.0           232.9           232.3
Hold, SS / TT / FF                  16.5 / 16.4 /   16.5 / 16.4 /   32.1 / 19.9 /   31.6 / 19.9 /
                                    10.0            10.0            11.6            11.7
=================================== =============== =============== =============== ===============

=================================== =============== =============== =============== ===============
Top                                 ``base`` ECO    ``base`` final  ``varlen`` ECO  ``varlen`` final
=================================== =============== =============== =============== ===============
Swaps handed on                     \-              Vt only         \-              Vt only
Repeaters changed (in size)         \-              2,226 (0)       \-              2,011 (0)
Repeater area (um2)                 1,519.34        1,519.34        1,520.90        1,520.90
Repeater leakage (uW)               23.393          6.396           19.447          6.064
Standard-cell leakage (uW)          48.311          31.314          45.594          32.211
Setup, SS / TT / FF                 24.1 / 145.8 /  15.1 / 145.8 /  17.9 / 148.1 /  15.1 / 148.1 /
                                    211.0           211.0           212.2           212.2
Hold, SS / TT / FF                  21.4 / 10.4 /   21.4 / 10.4 /   15.4 / 12.4 /   15.4 / 12.4 /
                                    3.6             3.6             5.7             5.7
=================================== =============== =============== =============== ===============

The routed utilization is ``make slice-utilization`` on ``final.odb``: the sign-off build's figures before, the
recovery build's after. Standard-cell power of the whole design at full load and idle is ``make idle-power``, before
in the sign-off build's ``checks-base/power`` and ``checks-varlen/power`` (runs/closure.rst), after in the same
folders of the recovery build:

=================================== =============== =============== =============== ===============
Whole design, typical corner        ``base`` before ``base`` after  ``varlen``      ``varlen``
                                                                    before          after
=================================== =============== =============== =============== ===============
Standard cells at full load (mW)    34.883          34.825          35.787          35.546
Standard cells idle (mW)            5.249           5.209           6.254           6.190
Idle against full load              15.05%          14.96%          17.48%          17.41%
=================================== =============== =============== =============== ===============

``make flat-timing`` passed on the recovered builds in both modes at SS, TT and FF (folders ``checks-base/flat`` and
``checks-varlen/flat``). Flat setup at SS fell from +30.0 to +15.1 ps in ``base`` and from +28.5 to +11.8 ps in
``varlen``, and flat hold at FF stayed at +3.6 and +5.7 ps.

With the ``base`` recovery the idle check passes, by 0.04 points. The ``varlen`` miss stays open in these builds,
whose clock trees are the signed-off ones. Its cause is the ungated clock trunk (runs/idle-power.rst), which
recovery never touches.

Note that the top's "ECO" columns are ``eco.odb`` of the signed-off top timed against the recovered slice's views.
For ``varlen`` those views cost the top 3.5 ps of setup at SS before any swap (21.4 ps in the sign-off build's ECO
stage, 17.9 ps here). The recovered slices take more time to their ports, and the worst flat path from a slice to
the top fell from 89.5 to 22.1 ps.

Where the size swaps failed
---------------------------

The size swaps were handed on only in ``cse_slice-varlen``. In the other three the check rejected them after four
rounds of taking swaps back, and the Vt layout went on:

============================ ============================================ =================== ==============
Level                        Worst miss after the last round              Slack to keep       Misses left
============================ ============================================ =================== ==============
``cse_slice-base``           hold at FF into ``open_row[192]`` (SI),      9.997 ps            1
                             9.684 ps
``cse_top-base``             setup at SS into                             10 ps               24
                             ``g_column[3].wdata_q[22]``, -3.247 ps
``cse_top-varlen``           hold at FF into ``g_entry[8].word_q[81]``    8.794 ps            13
                             (SI), 5.898 ps
============================ ============================================ =================== ==============

None of these paths runs through a resized cell. Each lost its slack to wires that the size swaps moved near it:

* In the slice the path is a scan link that ``eco.odb`` already held at 9.997 ps, under the margin. The new wires
  changed the capacitance of the clock nets from ``clk`` down to both leaves, by up to 1.0 fF a net. The launch
  clock came 0.9 ps earlier and the capture clock 0.6 ps earlier, and the link lost 0.31 ps.
* The path at the top is a chain of 15 repeaters whose own wires did not move. New wires beside them added 0.3 to
  1.6 fF to most of its nets, and it fell from 16.7 ps in the Vt layout to -3.2 ps.
* In ``cse_top-varlen`` the path is a scan link through two hold buffers. The gated clock net above the capture
  flop gained 1.3 fF, and the capture clock came 2.2 ps later.

Taking back the nearest size swap routes its nets once more, but they do not return to the wires of ``eco.odb``.
The four rounds took the misses at the top from 34 to 24 in ``base`` and from 14 to 13 in ``varlen``, and left the
slice's one miss. Of the misses left at the top, 22 in ``base`` and 10 in ``varlen`` are hold at FF on endpoints
that ``eco.odb`` already had under 10 ps (48 and 24 such endpoints), which fail on any loss at all. Size swaps at
the top cannot pass while those endpoints stay under the margin, so the ECO stage would first have to repair hold
there to 10 ps.

Check on a bad input
--------------------

``make recover-bad`` runs the stage on the slice's ``eco.odb`` with tests/cases/recover_bad.tcl. After the Vt swaps
the case raises the setup margin to the whole ps above the layout's worst setup slack at SS, plus 1 ps. The check
must fail and the stage must keep ``eco.odb``. On the ``base`` slice it did:

.. code-block:: text

   recover-bad: setup margin raised to 18 ps, above the layout's worst setup slack of 16.1 ps at the slow corner
   margin check, Vt swaps: 1 paths under the margin
   final layout: eco.odb kept, recovery failed: 1 paths under the margin, listed in reports/recover_misses.txt
   recover-bad: the check failed as it must

Its first run stopped on an error in the summary, and the target reported it as a failure, not a pass.

In the release build the case raised the margin to 17 ps, above worst setup slacks of 15.1 ps (``base``) and 15.2 ps
(``varlen``) after the Vt swaps, and the check failed as it must in both revisions.

What the development runs left out
----------------------------------

The development runs above were not judged by the sign-off command, and their tops were recovered from the
signed-off top's ``eco.odb``, which had been placed and routed against the unrecovered slice's views. The release
build closes both gaps: its tops were placed and routed against the recovered slices' views, and the sign-off
command judged all four recovered layouts, with DRC and LVS by its decks, IR drop, the gate-level bench and the
proofs against the RTL (runs/release-1.0.rst). The recovered slices' LEF abstracts are the same file as
views/cse_slice.lef, which each revision's sign-off checks. Every swap keeps the cell's function.

Why the size swaps fail at the tops
-----------------------------------

At every top so far the size swaps put a few FF hold paths under the margin, so the tops kept their Vt swaps alone.
The cause was found on the 1.125 GHz tops' ECO layouts (``cse_top-base`` and ``cse_top-varlen``, the layouts of
release 1.1) with the stage run in a study folder of its own. First the stage as committed was run again, and it
reproduced the build's summary, misses and layouts byte for byte.

No missed path runs through a resized or taken-back repeater, and no net of one, data or clock, drives or loads such
a repeater. The paths lose slack to the new wires of the resized repeaters' nets, which change the coupling of the
nets beside them, and to the router, which also moves wires of nets that no swap touches: between the Vt and size
layouts of ``base`` 3,027 nets changed their wires, 402 of them with no swapped cell, 29 of those clock nets. Timed
at FF on the Vt and size layouts (capacitance in fF):

.. code-block:: text

   u_cfg_tx.read_first_q[31]/SI                 hold 8.555 -> 8.510 ps
     launch  _00126_ (QN to SI, wire unchanged)   1.479 -> 1.453 fF, QN delay -0.082 ps
   u_export_fifo.g_entry[9].word_q[30]/SI        hold 9.691 -> 9.408 ps
     capture clknet_leaf_0__09028_ (unchanged)    16.855 -> 17.255 fF, delay +0.131 ps
     launch  clknet_leaf_5_clk (moved)            29.951 -> 29.797 fF
   u_export_fifo.g_entry[12].word_q[128]/SI      hold 9.780 -> 9.585 ps
     capture clknet_leaf_2__09031_ (moved)        15.958 -> 16.229 fF

Over the 829 FF hold endpoints under 15 ps that no swap touched, the new wires cost up to 0.69 ps. An endpoint that
``eco.odb`` already has under the 10 ps margin may lose nothing, and there are 12 in ``base`` and 11 in ``varlen``.
Taking swaps back cannot mend it, because each round routes the taken-back cells' nets once more and the old wires
do not come back (``base`` went from 13 misses to 6, 7, 6 and 5 over the four rounds). The clock trunk nets above
the paths' common point also gain 0.3 to 1.05 fF, which the clock reconvergence pessimism removal takes back to
within 0.001 ps but not to zero.

The fix is a setting of the stage, ``recover_path_keepout``, off unless a level sets it. At the start of the size
phase the stage takes every endpoint under its margin plus ``slack`` ps at any corner, with its data nets and every
clock net from the root to both registers, and every repeater whose pins or old wires come within ``distance`` um of
a wire of those nets keeps its size (Vt steps stay allowed). Three forms were tried on the eight-slice tops:

=========================================================== =============================== ===============================
Keep-out                                                    ``base``                        ``varlen``
=========================================================== =============================== ===============================
1. Data nets and clock branches below the last shared clock Failed: 2 paths under the       Passed: 198 resized, 7.724 uW
   net, ``{slack 1 distance 1}``, the repeater's pin box    margin after 4 rounds, each     of repeater leakage
                                                            under 0.0005 ps short, from
                                                            trunk nets
2. As 1, with every clock net from the root                 Passed: 84 resized, 4.904 uW    Failed: 1 path, from a new wire
                                                                                            3 um outside its net's pin box
                                                                                            and 0.26 um from the trunk
3. As 2, with the box of the repeater's pins and old        Passed: 44 resized, 4.908 uW    Passed: 30 resized, 7.735 uW
   wires, ``{slack 1 distance 2}``                          (Vt swaps alone 4.912 uW)       (Vt swaps alone 7.737 uW)
=========================================================== =============================== ===============================

With the third form both tops hand on Vt and size swaps, every endpoint that ``eco.odb`` has under the margin keeps
its slack exactly, and the router, the stage's own check and the antenna check find nothing. Without the setting the
stage's layouts and reports are byte-identical to before, at both tops and in the slice, so the released grades do
not change. The gain is small: the endpoints under the margin share the clock trunk and the spine's leaf nets, so the
keep-out holds about 80% of the repeaters at their size and the size swaps save under 0.01 uW.

The four-slice top turns the setting on (flow/cse_top4.cfg.tcl). Its development layouts hand on Vt and size swaps
with no path under the margin, but the keep-out holds 7,897 of 8,372 repeaters in ``base`` and 8,337 of 8,813 in
``varlen``, and only 4 and 0 repeaters take a smaller size. The size swaps therefore pass at the top now, and what
limits them is the number of endpoints that the ECO stage leaves near the hold margin.