Idle power
==========

The specification allows idle standard-cell power (clocks running, no updates or scans) of at most 15% of full-load
standard-cell power. The clean-checkout run of commit 1d7aebc measured 15.05% in ``base`` and 17.48% in ``varlen``,
against 12.97% at commit c44b704. ``make idle-power`` measures the whole design on the routed netlists with the
workload run's activity. ``make clock-trunk`` lists each level's ungated clock trunk and estimates its idle power at
the typical corner, with the clock running, every gate's output and every register's output held and no input
moving. At the clock-tree stage it reads placement wires (``TRUNK_STAGE=cts``), and on the final layout the
extracted ones (``TRUNK_STAGE=final``). On the slices of 1d7aebc it reads 502 and 659 uW where ``make idle-power``
measured 448 and 602 uW, about 10% high, and on the top within 3%. It is used to compare attempts before routing.

Where the idle power goes
-------------------------

Estimates on the final layouts of the 1d7aebc run, with extracted wires, per slice and for the top:

=================================== ============= ============= ============= =============
Group                               Slice base    Slice varlen  Top base      Top varlen
=================================== ============= ============= ============= =============
Trunk buffers (count)               46            46            128           99
Trunk buffers, internal             164 uW        270 uW        586 uW        403 uW
Trunk nets (wires and loads)        204 uW        246 uW        621 uW        580 uW
Gates on the trunk, own power       102 uW        99 uW         49 uW         53 uW
Ungated flops                       5 uW          5 uW          301 uW        300 uW
Leakage                             27 uW         39 uW         68 uW         62 uW
Estimate                            502 uW        659 uW        1,625 uW      1,398 uW
Measured by ``make idle-power``     448 uW        602 uW        1,661 uW      1,434 uW
=================================== ============= ============= ============= =============

Every slice hangs 100 of its 102 clock gates on the root clock: the zone gate, the pipeline gate, the configuration
access gate, the staging snapshot-number gate, 64 threshold word gates and 32 class-map gates. Only the staging data
and row gates hang below ``u_zone_gate``, and none below ``u_pipe_gate``. The four ungated flops are the local reset
register, one register of the snapshot control and two of the update port. The trunk of the ``base`` slice held 19 buffers that shared out load and
27 that drove one gate alone, which the tree builder adds to balance a gate whose branch is fast or lies far from its
parent, and those cost 108 uW. The root-gate move itself placed no buffer on the trunk: its buffers sit below the
gates.

The ``varlen`` slice has the same gates and the same four ungated flops. Its tree builder made a deeper trunk of 35
shared buffers and 11 single ones, with leaves of BUFx12f and BUFx16f that drive three to five gates each, and its
gates lie 31.2 um from their mean location against 26.5 um in ``base``. The trunk's buffers draw 270 uW of internal
power against 164 uW, which is the 0.15 mW between the revisions.

The top's idle power is its trunks of ``clk`` and ``clk_export`` to the eight slices' clock pins and its 85 gates
across a 667 um die, and 251 flops on ungated clocks in both revisions: the merge nodes' skid registers and outputs, the export FIFO's pointers and
synchronizers, the snapshot broadcast's per-slice and per-column stages, and the reset and configuration pipelines.
The spine and the export domain otherwise hold still while idle.

Attempts
--------

Each attempt was judged at the clock-tree stage on the placed databases of the 1d7aebc run, by ``make clock-trunk``
and the stage's own timing, before any layout was routed. Figures are the estimate per slice.

=========================================== ============ ============ ================ ================ ==============
Attempt                                     base         varlen       Setup at CTS     Skew at SS       Hold buffers
                                                                      (base, varlen)   (base, varlen)   (base, varlen)
=========================================== ============ ============ ================ ================ ==============
As at 1d7aebc                               511 uW       659 uW       +20.6, +36.2 ps  11.7, 7.9 ps     1,489, 1,372
1. Each gate's own buffers moved below it   441 uW       656 uW       +34.4, +36.4 ps  16.5, 8.5 ps     1,488, 1,359
2. As 1, trunk sized down, spread 8 ps      407 uW       555 uW       +17.1, +27.5 ps  26.4, 14.8 ps    1,502, 1,356
2a. As 2, spread 15 ps                      403 uW       510 uW       +26.7, +23.5 ps  29.0, 19.9 ps    1,490, 1,389
2b. As 2, tree of BUFx2 to BUFx8 only       432 uW       514 uW       +35.8, +23.7 ps  21.2, 35.4 ps    1,631, 1,780
3. As 2, gates gathered at their mean       453 uW       440 uW       +4.7, +25.1 ps   32.0, 28.5 ps    1,622, 1,526
3a. As 3, spread 15 ps (kept)               410 uW       424 uW       +14.4, +37.6 ps  35.3, 28.7 ps    1,576, 1,522
=========================================== ============ ============ ================ ================ ==============

1. Moving the single buffers behind their gates took 21 of them off the ``base`` trunk, and the last buffer of each
   chain was sized for the least change in the branch's arrival. In ``varlen`` the tree builder had made only one such
   chain, so the attempt did nothing there.
2. Each trunk buffer, the largest first, takes the smallest cell for which every load keeps its slew under 50 ps and
   the arrivals at the trunk's sinks move together within the spread. Flat skew had 40 ps to spare, so a spread of 15
   ps was allowed. A tree built from small buffers alone (2b) doubled the clock buffers below the gates and raised
   skew to 35 ps, for less saving.
3. Gathering the 98 non-root gates at their mean location before the tree is built leaves a short trunk, and the wires
   out to each gate's registers switch only while that gate is on. It lowered ``varlen`` by a third. In ``base`` it
   first cost trunk buffers and setup (3), and with the wider spread it stood within 7 uW of attempt 2a.

Attempt 3a was kept for both revisions, because it is the only one that brings ``varlen`` well under its share, and
``base`` stays within 2% of the best. The synthesized-gate idea of the review does not apply here: every gate is an
RTL instance, and the only gates whose registers load inside the snapshot zone already hang below ``u_zone_gate``.
The staging's snapshot-number gate loads on ``snap_start``, which also opens the zone gate, but it is one gate and
its clock input is the RTL's.

The top kept its own tree shape. Moving the gates' own buffers below them and sizing its trunk down with a 15 ps
spread (estimates 1,409 and 1,328 uW against 1,646 and 1,421 uW) cost the top's update inputs 10 ps of setup with
the new slices, so only the chain move stays at the top.

Alignment of the slices' clocks at the top
------------------------------------------

With the new slices the top's update inputs missed setup by up to 13 ps at sign-off (``upd2_valid`` to
``u_slice2/upd_valid``), a path from the top's port through one port buffer into the pipeline gate's enable. The tree
builder had left the slices' registers 26 to 47 ps ahead of the top registers' mean, and the update inputs, whose
budget counts from that mean, lost that time. The top's clock tree stage now puts a buffer on a slice's clock pin that
lies more than 8 ps ahead, chosen to bring it nearest the mean. The update outputs had over 100 ps to spare, and the
top's hold repair covers the later capture. The development sign-off of the top's slack then passed at +25.7 ps of
setup and +4.6 ps of hold.

Results in the release build
----------------------------

Attempt 3a, the slices' clock alignment at the top, and the recovery and layer values of the other closure work went
through layout and the whole sign-off of both revisions in the release build of commit 5141db6 (runs/release-1.0.rst).
All four configurations passed, as did flat timing in both modes at SS, TT and FF, and ``make idle-power`` passed in
both revisions:

=================================== ============= ============= ============= =============
``make idle-power``, typical corner 1d7aebc base  1d7aebc       5141db6 base  5141db6
                                                  varlen                      varlen
=================================== ============= ============= ============= =============
Each slice, idle                    0.448 mW      0.602 mW      0.356 mW      0.361 mW
Top, idle                           1.661 mW      1.434 mW      1.420 mW      1.502 mW
Whole design, idle                  5.249 mW      6.254 mW      4.265 mW      4.386 mW
Whole design, full load             34.883 mW     35.787 mW     33.447 mW     33.674 mW
Idle against full load              15.05%        17.48%        12.75%        13.03%
=================================== ============= ============= ============= =============

``make clock-trunk TRUNK_STAGE=final`` on the same layouts gives the groups below, per slice and for the top (uW,
estimates, which read about 15% above the measurement at the slice and 3% below it at the top):

=================================== ============= ============= ============= =============
Group                               Slice base    Slice varlen  Top base      Top varlen
=================================== ============= ============= ============= =============
Trunk buffers (count)               46            29            73            148
Trunk buffers, internal             94            100           426           482
Trunk nets (wires and loads)        180           183           570           589
Gates on the trunk, own power       101           100           52            52
Ungated flops                       5             5             301           300
Leakage                             31            27            34            42
Estimate                            410           416           1,382         1,466
=================================== ============= ============= ============= =============

The slice's trunk now costs the same in both revisions, and its buffers' internal power fell from 164 and 270 uW to
94 and 100 uW: the trunk holds small cells, and the gathered gates leave the wide fan-out below them. What remains
of a slice's idle power is the clock nets up to the 100 gates and the gates' own clock pins, which switch whatever
the gates' enables. The top draws a third of the whole design's idle power; its trunk spans the die to the
eight slices, and its 251 ungated flops are the same as before.

Release 1.1: the spare field and the chain moves
------------------------------------------------

With the spare field, the development build of release 1.1 (runs/signoff.csv at 992153a) and its release build at
3e067c9 measured 12.54% in ``base`` and 16.35% in ``varlen``: each varlen slice idled at 0.555 mW against 0.361 mW in
release 1.0. The field moves the varlen slice's placement, and its tree builder then gave 85 of the 98 gathered gates
a chain of buffers of their own above the gate, against 16 in ``base``. The clock-tree stage moved only 6 of those
chains below their gates and kept 79, so the ungated trunk held 121 buffers (29 in release 1.0).

The stage takes a move back where a pin of the parent net ends over the slew limit. Its report now gives the parent
net's slew before the moves as well: most varlen trunk nets that feed the chains already stood over the tree
builder's 50 ps target at the slow corner by the placement estimate before any move (56.8 to 68.3 ps at the parents
of the chains that attempt 6 below kept), so no move on them could pass that test. The sign-off judges the slice's registers'
clock pins at 60 ps at the typical corner, where the release build's varlen slice read 38.4 ps.

Attempts, each on the development build's varlen placement, judged by ``make clock-trunk`` at the clock-tree stage
and then through layout by ``make idle-power`` and ``make flat-timing``:

=================================================== ============ ============ ============ =========== ===========
Attempt                                             Chains moved Trunk        Estimate at  Skew at SS  Idle ratio
                                                    / kept       buffers      CTS          (slice)     (design)
=================================================== ============ ============ ============ =========== ===========
As at 3e067c9 (moves judged at 50 ps)               6 / 79       121          \-           33.0 ps     16.35%
4. Kept chains shared by the gates on one parent    6 / 79,      114          not run      49.0 ps     not run
   net, within 5 ps of each gate's arrival          5 shared
5. Moves judged at 60 ps at SS                      20 / 65      102          not run      38.3 ps     not run
6. Moves judged at 70 ps at SS (kept)               72 / 13      40           375.8 uW     42.4 ps     11.78%
=================================================== ============ ============ ============ =========== ===========

4. Sharing a kept chain among the gates on its parent net keeps the delay above the gates. A gate joins only if some
   size of the chain's last buffer keeps every sharing gate's arrival within 5 ps and the chain's nets under the
   50 ps limit. Only 5 gates joined. Each gate's own chain had given it a delay of its own, so most sizes moved a
   gate's arrival by 4 to 15 ps. The sizes that stayed within 5 ps left the nets at 52 to 58 ps, because those nets
   stood over 50 ps before any change. That is the cause that attempts 5 and 6 address. The option,
   ``cts_gate_chains_shared``, stays in the stage and is off in both levels; it was not tried with the higher slew
   bound.
5. and 6. The moves answer to ``cts_chain_max_slew``, 70 ps at SS in the slice. In attempt 6 the trunk fell to 40
   buffers; ``make clock-trunk TRUNK_STAGE=final`` on the routed slice reads 372.0 uW against 610.7 uW at 3e067c9
   (trunk buffers 235.7 against 479.0 uW), and ``make idle-power`` reads 0.320 mW for each slice idle and 11.78% for
   the design (3.986 mW idle against 33.840 mW at full load). Flat timing passed in both modes at all three corners
   (func setup +15.2 ps at SS, hold +8.7 ps at FF). The base slice had kept no chain, so its tree is unchanged, and
   the top keeps 50 ps. The varlen slice's sign-off of this layout passed, with 37.7 ps at the worst clock pin at
   TT, setup +26.4 ps at SS and hold +8.5 ps at FF.
