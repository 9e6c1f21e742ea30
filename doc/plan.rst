Skiddaw-CSE implementation plan
===============================

Skiddaw-CSE is the counter snapshot and export engine of a 51.2 Tb/s switch. It keeps a 64-bit byte count and a 64-bit
packet count for each of 2,048 counters, freezes all of them at once on a SNAPSHOT command, and exports the deltas that
pass a per-class threshold as framed records. It is built in ASAP7 for a 1.125 GHz core clock at the slow corner (SS,
0.63 V, 100 C) as two hardened levels. Eight copies of one slice layout (``cse_slice``) sit in two rows of four, and the
top (``cse_top``) holds the shared logic in a horizontal spine between the rows. The ports, packets, records, frames
and reset outcomes are specified in *Skiddaw-CSE interface* (doc/interface.rst); this plan gives the structure, the
sizes and the budgets behind it.

Levels and revisions
--------------------

========== ================================= ================= ============== ================================
Level      Module                            Instances         Planned cells  Sign-off configuration
========== ================================= ================= ============== ================================
Slice      ``cse_slice``                     ``u_slice0`` to   23,200         ``cse_slice-base``,
                                             ``u_slice7``                     ``cse_slice-varlen``
Top        ``cse_top`` (own logic only)      1                 16,800         ``cse_top-base``,
                                                                              ``cse_top-varlen``
========== ================================= ================= ============== ================================

Two revisions are built from one tree. ``base`` packs fixed 144-bit records (rtl/cse_packer_base.sv), and ``varlen``
strips leading zero bytes with a length code per field (rtl/cse_packer_varlen.sv). Both files define the module
``cse_packer``, so the revision is chosen by the file list alone and the rest of the RTL, the outlines and the pin
files are shared.

Clocks, resets and modes
------------------------

============== =============== ================ ========== =================== =====================
Clock          Port            func period      shift      Uncertainty         Domain
============== =============== ================ ========== =================== =====================
``clk``        ``clk``         888.89 ps        10 ns      25 ps setup, 8 hold Slices and spine
``clk_export`` ``clk_export``  1,000 ps         10 ns      30 ps setup, 8 hold Export FIFO read side,
                                                                               export port
============== =============== ================ ========== =================== =====================

The two clocks are asynchronous. The only crossing is the export FIFO, whose Gray pointers pass through two-stage
synchronizers (``cse_sync``) and whose storage is read on the export side only after the synchronized write pointer has
passed the entry. Every constraint file sets 5% OCV derates on cells and nets, and 10% on the SRAM macros, which have a
typical view only.

Each reset input is synchronized to its own clock for assertion and release, so no output changes between clock edges.
The core reset then runs through a registered tree of equal depth to all eight slices, so every slice enters and leaves
reset on the same cycle. Inside each domain the ready and valid flops are cleared first and the logic behind them one
cycle later. Reset latency, from the reset input to the last possible transfer, is at most six edges:

========================================= ========
Stage                                     Edges
========================================= ========
Two-stage synchronizer                    2
Reset tree to the slice pins              2
Slice ``upd_ready`` flop cleared          1
Last transfer possible at the next edge   1
========================================= ========

Synchronous assertion replaces the asynchronously asserted reset of the first plan. With an asynchronous assertion the
ready and valid outputs fell at an arbitrary time in the cycle, and a running neighbour could sample them in its setup
window; the clock-gate enables had the same hazard. The cost is that a reset takes effect a few cycles after its input
falls, which is harmless because every transfer before that point is lost in the reset anyway.

Inside a slice every flop has a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz, ``scan_en`` is high, and every clock gate is
held open through its test enable.

Slice
-----

A slice serves one pipe. It takes one update per cycle, holds 256 counters, and on a snapshot scans all 256 and writes
the passing deltas into its staging buffer.

============== ================================== ===== ===================================================
Memory         Kit macro                          Count Use
============== ================================== ===== ===================================================
Live counters  fakeregfile_128x64 (1R1W)          4     bank = index[0]; a bytes and a packets macro a bank
Shadow         fakeram_256x128 (1RW)              1     frozen value of counters updated before their scan
Last exported  fakeram_256x128 (1RW)              1     value exported at the counter's last export
Staging        fakeram7_64x256 (1RW)              1     packed records awaiting the merge
============== ================================== ===== ===================================================

The macros sit behind wrappers (``cse_rf_128x64``, ``cse_ram_256x128``, ``cse_ram_64x256``). The kit ships the register
file with a model of the wrong ports and the 64x256 with none, so the project's own simulation models are in
models/macros/.

Update pipeline
~~~~~~~~~~~~~~~

===== ========= =================================================================================================
Cycle Stage     Work
===== ========= =================================================================================================
0     Port      Transfer captured in flops at the outer edge
1     Read      Live read of both macros of the bank; ``unscanned`` and ``saved`` looked up, ``saved`` set when this
                update will copy
2     Add       Read data plus increments, with bypass from the add stage and from the write stage
3     Write     Live write; shadow write of the old, bypassed value when the counter was unscanned and not saved
===== ========= =================================================================================================

The register file returns the old word when a read and a write of one row meet on one edge, so an update two cycles
behind another to the same counter needs the write-stage bypass, and one a cycle behind needs the add-stage bypass.
The add with the add-stage bypass is the one-cycle loop of the slice. An update reaches the live write 3 cycles after
the port, within the limit of 5.

Snapshot and slot schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice freezes at the edge that ends the cycle in which ``snap_start`` is high. At that edge ``unscanned`` becomes
all ones and ``saved`` all zeros. Updates accepted before it belong to the snapshot, including those still in the
pipeline, and never copy. During the scan the port is not ready in one cycle of each slot of four (cycle p). The scanner
takes the read stage of that bubble (p+1) to read the live row, sample ``saved`` and clear ``unscanned``, and the write
stage (p+3) to read the shadow when ``saved`` was set, because no copy can write the single-port shadow in that cycle.
The live data waits two cycles to match.

Record path
~~~~~~~~~~~

``cse_delta`` reads the last-exported value and subtracts it from the frozen value, for bytes and packets.
``cse_threshold`` compares both deltas with the thresholds of every class in parallel and selects the counter's class.
``cse_packer`` turns a passing counter into a record, closes a frame at 16 records or at the end of the scan, and writes
whole 256-bit rows into staging. The last-exported value is written only when the record enters staging, so a dropped
delta keeps growing. ``cse_staging`` keeps a descriptor for each closed frame and offers a frame to the merge only when
all of it is in staging. Its descriptor store has one entry for each of the 64 rows, because a frame that waits for
the drain holds at least one row, so the rows run out before the descriptors do. It also tells the scanner when the
records already in flight might not fit, and the scanner then waits.

Protocol models
~~~~~~~~~~~~~~~

The snapshot ordering was model-checked in Murphi before the slice's control logic was finished (``make model``;
results, sizes and every counterexample in model/RESULTS.txt). The pipeline model runs one slice cycle by cycle at
two and four counters with both bypasses, the bitmaps, the single-port shadow, the slot schedule and staging room.
The message model runs the host, the top and two or three slices. Both pass, and each mistaken variant of the plan
fails. The models fixed these rules, which the RTL keeps:

- The add stage takes its operand from the update one cycle ahead first, then from the one two cycles ahead, then from
  the register file, comparing the full counter index.
- The bitmaps are armed on the freeze edge (edge 4). This is right only because the port flops drive the read stage
  directly, so a register added there would move the arming edge and the first bubble one edge later.
- The first bubble comes no earlier than edge 6, so the first live read follows the write of the update of edge 3.
- A slot starts only when staging has room for every record in flight plus the new one, and staging holds at least
  one whole frame, since a frame drains only when it is complete.
- The READ_STATUS word is built when it is offered on ``cfg_out``.

The models leave out reset, the sweep, clock gating and scan, use one count per counter incremented by one modulo 4,
and have no delta, threshold or packer. Each counterexample is written out in tests/cases/model_*.txt and exercised by
the testbench: the update timing cases by ``+test=freeze`` and ``+test=pipeline``, the message cases by
``+test=config``, and the staging cases by ``+test=backpressure``.

Top
---

========================== ============================================================================================
Unit                       Role
========================== ============================================================================================
``cse_cfg_rx``             Takes command packets, answers errors and BUSY, keeps the busy flag
``cse_cfg_tx``             Sends responses and the snapshot-done status
``cse_snap_bcast``         Registered broadcast of ``snap_start`` and register accesses, equal depth to every slice
``cse_merge_node`` (four)  One a column on the spine: merges the north slice, the south slice and the stream from the
                           east, whole frames only, and writes the slice number into the descriptor
``cse_framer``             Turns slice frames into export frames: header with sequence number, payload, CRC trailer
``cse_crc32``              128-bit parallel CRC-32
``cse_export_fifo``        Asynchronous FIFO into ``clk_export``, Gray pointers through ``cse_sync``
``cse_export_port``        Registered export outputs at the west edge
``cse_reset_sync``         Reset synchronizers of both domains
========================== ============================================================================================

The merge is a chain along the spine rather than eight buses running to the west edge, so only one 128-bit stream and
the configuration chain reach the west end. Every signal between the top and a slice, other than the update ports, is
registered in the top beside the slice, so both levels see flop-to-pin and pin-to-flop paths at their boundary.

Snapshot cycle count
--------------------

The requirement is at most 1,040 cycles from the acceptance of the SNAPSHOT command on ``cfg_in`` to the done status
on ``cfg_out``. Every stage is counted from the accepting edge (edge 0):

=================================================================== ======== ==========
Stage                                                               Cycles   Edge
=================================================================== ======== ==========
Command word to ``snap_start`` at every slice                       3        3
Freeze edge                                                         1        4
Pre-freeze updates written; first bubble at edge 6, first live read 3        7
255 further slots of 4 cycles, last live read                       1,020    1,027
Live data waits for the shadow read                                 2        1,029
Scanner output register (``scan_valid`` of counter 255)             1        1,030
Delta, threshold and packer to staging, ``snap_done``               4        1,034
``snap_done`` to the done status on ``cfg_out``                     3        1,037
=================================================================== ======== ==========

The workload run of the testbench measures 1,037 cycles in both revisions. The 3 cycles of slack are kept for later
changes, and the ``varlen`` packer must not add a cycle to this path. The packer's last staging write has priority
over the drain, so a frame leaving staging never delays the done status. The slot schedule cannot start earlier,
because the first live read must follow the write of the last update accepted before the freeze (edge 6), which the
protocol model of the pipeline confirms.

Port budgets
------------

The budgets count from the mean clock arrival at the port registers. The requirement gives the update inputs, the
configuration ports and the export outputs. ``updK_ready`` and ``exp_ready`` are left open there and derived here.

================================= ========= ========== ==========================================================
Port                              Level     Budget     Reason
================================= ========= ========== ==========================================================
``updK_valid``, index, increments top       445 ps in  The requirement
``updK_ready``                    top       400 ps out The pipe's ready flop sits as far away as its data flops.
                                                       Giving it 400 ps leaves 464 ps inside the engine for a
                                                       flop at the outer edge, its buffer and the 5 um strip.
``cfg_*``                         top       360 ps     The requirement, both directions
``exp_data``, valid, first, last  top       450 ps out The requirement
``exp_ready``                     top       450 ps in  The DMA block's ready flop is as far as its data capture
                                                       flops, so it gets the data's budget.
``upd_*`` inputs                  slice     470 ps in  445 ps at the top's port plus 25 ps for the strip buffer
``upd_ready``                     slice     420 ps out 400 ps at the top's port plus 20 ps for the strip
Other inputs                      slice     250 ps in  A top register beside the slice, its clock-to-output and
                                                       about 20 um of wire
Other outputs                     slice     250 ps out The same register's setup and wire
================================= ========= ========== ==========================================================

Port drivers are BUFx4_ASAP7_75t_L and port loads 10 fF at both levels.

Size
----

Cells are counted in the synthesized netlist (slow corner, registers kept by name, clock gates kept).
``THRESHOLD_CLASSES`` moves the slice most, because every class adds a 64-bit byte threshold, a 64-bit packet
threshold and two 64-bit comparators. The first synthesis of the complete RTL, at 8 classes, gave 17,050 slice cells
against the planned 24,000, so the parameter was raised to 16, the largest accepted value and the one nearest the
plan.

================== ========= ============ ============ =========================================================
Level              Classes   Cells        Flops        Against the plan
================== ========= ============ ============ =========================================================
Slice ``base``     8         17,050       4,239        29% under 24,000
Slice ``base``     16        20,637       5,504        14% under 24,000
Slice ``varlen``   16        22,686       5,716        9.9% over ``base``
Top (own logic)    16        16,801       7,662        5% over 16,000
Slice ``base``     16        23,180       7,226        64 frame descriptors in staging, 3% under 24,000
Slice ``varlen``   16        24,954       7,438        64 frame descriptors in staging, 7.7% over ``base``
================== ========= ============ ============ =========================================================

The slice stays under its estimate with the largest accepted class count. Staging's descriptor store of one entry a
row (64 entries of 26 bits, each behind its own clock gate) adds about 1,450 flops, so the planned size is 23,200 cells
in ``base`` and 25,000 in ``varlen``. The sign-off ceiling of 48,000 cells is unaffected. The ``varlen`` packer
adds 9.9% to the slice, a little more than the 8% that the requirements expect, most of it in the alignment stage
beside the staging macro.

Floorplan
---------

Slice
~~~~~

The slice outline is 156.816 x 88 um with its outer edge to the north. The height is set by the 84 um tall
256x128 macros, which are placed unrotated at the east and west ends with their pin edges facing inward (the west one,
the shadow, mirrored about its y axis). The four live register files sit on the outer edge in two pairs whose pin
edges face the update pipeline between them: both bytes macros in the west pair and both packets macros in the east
pair. The staging macro sits on the inner edge beside the drain port. Update pins lie on the outer edge above the
pipeline, and the snapshot, configuration, drain, clock, reset and scan pins on the inner edge. Macros keep 5 um of
free rows in front of their pin edges for hold buffers, and the channels between macros are 14.04 um wide so that
every row piece keeps its taps.

Utilization is standard-cell area (taps and ties included, fill and decap excluded) over the core area less the macro
area. The outline is set so that ``varlen`` lands at 54% and ``base`` near 50% at placement:

================================================ =============
Item                                             Value
================================================ =============
Placed standard-cell area, ``varlen``            4,096 um2
Free area for 54%                                7,585 um2
Macro area (4 + 2 + 1 macros)                    5,489 um2
Core, 313 rows of 0.27 um (84.51 um high)        13,070 um2
Core width                                       154.66 um
Die width with 1.08 um margins                   156.816 um
``base`` at placement, 3,784 um2                 49.9%
================================================ =============

The die width is a whole number of 0.432 um steps, so that the slices sit on the top's tracks. The first outline of
142 x 88 um fitted 8 classes and would hold ``varlen`` at 16 classes at 64.7%.

Staging's descriptor store of one entry a row adds about 520 um2 of standard cells, so in this outline the placed
slice stands at 60.7% in ``base`` and 63.8% in ``varlen`` (commit e6a8e57). That misses the 50% and 54% targets, and
the floorplan check keeps the item open (``check_open`` in flow/cse_slice.cfg.tcl). The outline is held, because
its area is a sign-off limit of 13,800 um2 and the top's floorplans, pins and the four-slice outline rest on it.

Both revisions place their pins from the pin files ``views/cse_slice.pins`` and ``views/cse_top.pins``. The pin
placer's result depends on the netlist, and ``varlen`` placed 258 of its 266 slice pins elsewhere than ``base`` when
each derived its own. The files were written from the ``base`` layout signed off at commit c44b704, and ``make
compare-pins`` checks that the final layouts of both revisions have the same outline and every pin's name, layer and
shape at both levels.

Top
~~~

The top is 667.456 x 216 um, an aspect of 3.1:1. Slices 0 to 3 form the north row from west to east and slices 4 to
7 the south row. The south copies are the north layout mirrored about the x axis (MX), so every slice's update port
lies on its outer edge and its spine port on its inner edge.

================================ ==========================================================================
Dimension                        Derivation
================================ ==========================================================================
Width 667.456 um                 4 x 156.816 um slices, 3 x 7.344 um channels, 9.072 and 9.088 um at the
                                 west and east ends
Height 216 um                    2 x 88 um slices, a 30 um spine, 2 x 5 um strips for the update buffers
Column pitch 164.16 um           38 pitches of the top's M5 straps, so that no strap lands on a slice's
                                 update pin
================================ ==========================================================================

The spine was first planned at 20 um. Global routing of that floorplan asked for about 1,000 horizontal tracks west
of x = 160 um, where the framer, CRC, export FIFO and the first merge nodes sit, and a 20 um spine offers about 875
on M2, M4 and M6. At 30 um the top routes with no overflow. The channels are plain (no cells) and within the limit of
12 um. Configuration, export, clock, reset and scan pins lie on the west edge on M4, clear of the M6 straps that run
to the die edge, and the update pins of slice K on the die edge directly outside it. Signals use M1 to M7 at the top
and M1 to M6 in the slice.

Power grid and IR drop
----------------------

The slice grid runs from M1 to M6 and ends in M6 supply pins. The top's M7 straps, 0.544 um wide with each supply's
straps 5 um apart, run over the slices and join those pins. The M7 straps are the top's supply pins, so the chip grid
is modelled as feeding each of them along its length. Each slice's current enters the top at its M6 pins and walks
along them to the nearest M7 strap. At a 10 um strap pitch that walk alone took 2.19% of the supply, and at 5 um it
takes 1.14%. The static IR-drop limit of 3% per
rail is shared as 1% inside the slice and 2% at the top, since the drops of the two levels add. SRAM power is taken as
6 mW for each 256x128 and 64x256 macro and 3 mW for each 128x64, which is 30 mW a slice.

Clock trees and skew
--------------------

The core domain's skew limit of 100 ps spans the hierarchy, so it is judged on the flat design: the top's routed
netlist with eight copies of the routed slice and their parasitics (``make flat-timing``). The skew is the spread of
clock arrival over every register of the domain, each taken midway between its early and late arrival. Clock gates
sit early in the tree by design and are left out, and memory clock pins are listed on their own.

The limit was first shared as 30 ps within the slice's own tree, 30 ps among the top's own registers, 20 ps for
matching the top's latency to each slice's clock pin plus the slice's insertion delay, and 20 ps between slice copies.
The routed design spends it differently:

=========================================== ============ ============ ============
Part                                        First share  SS           FF
=========================================== ============ ============ ============
Slice's own registers                       30 ps        15.2 ps      12.8 ps
Top's own registers                         30 ps        28.0 ps      22.6 ps
Slice clock pin plus insertion, from the    20 ps        -8.4 to      -23.2 to
top registers' mean                                      10.2 ps      1.4 ps
Flat, every register of ``clk``             100 ps       33.6 ps      43.9 ps
=========================================== ============ ============ ============

At FF the slices' registers see the clock up to 23 ps before the top's registers, over the first 20 ps share. Only the
flat figure is held to the limit, and it leaves 56 ps. The export domain lives in the top alone and gets the whole 80
ps (9.6 ps at SS and 13.7 ps at FF, flat). The table gives the layout of commit c44b704. With both revisions laid out
by the current scripts (runs/closure.rst), the flat spread is 56.8 ps at SS and 41.1 ps at FF in ``base``, and 59.7
and 48.7 ps in ``varlen``.

In each slice, the snapshot-zone gate (scanner, delta, comparators, packer, staging drain) and the update-pipeline gate
sit near the root of the slice's clock, so a gated branch stops at one or two cells between snapshots. The tree
builder hangs a root gate as deep as its branch's insertion delay allows, which put the update-pipeline gate three
cells below the clock port in ``varlen``. After the tree is built, the clock tree stage moves a root gate that hangs
deeper than two cells onto the second-level buffer of its own path and puts the skipped delay back as one or two
buffers between the gate and its branch, chosen for the least change in the branch's mean arrival at SS. Both
revisions then have the zone gate one cell and the pipeline gate two cells below the port. Both gates on the root
buffer were tried as well, but the pipeline gate's enable, which ``upd_valid`` drives, then needed 65 ps of setup at
the slice pin instead of 48, more than the top's update ports can give. The macros' clock pins hang on the register
tree rather than on a separate macro tree.

Between snapshots every gate is off and only the ungated trunk switches, so the trunk is kept small. In each slice the
98 gates that hang on the root clock (configuration, threshold and class-map gates, and the staging's snapshot-number
gate) are gathered at their mean location before the tree is built, so that the trunk ends in one short cluster and
the wires out to each gate's registers switch only while that gate is on. Where the tree builder then drives a gate
through buffers of its own, to balance a fast branch, those buffers are moved behind the gate, unless the gate's
new parent net would exceed 70 ps of slew at SS by the placement estimate (the sign-off allows 60 ps at TT at the
registers' clock pins; the routed slices read 35 to 38). Last, the trunk's
buffers are sized down while every load keeps its slew under 50 ps and the arrivals at the trunk's sinks move
together within 15 ps. runs/idle-power.rst gives the attempts and their figures. The top keeps its tree, moves its
gates' own buffers behind them, and puts a buffer on each slice's clock pin that lies more than 8 ps ahead of the top
registers' mean, because the update inputs count their budget from that mean.

Clock gating and power
----------------------

The snapshot-zone gate is enabled during a snapshot, while staging holds data, during reset and during the sweep. The
update-pipeline gate is enabled while updates are in flight, during reset and during the sweep. Configuration registers
are gated by their write enables, and the top's register banks by their load enables. Every gate's test enable is
``scan_en``, so every chain shifts. At least 85% of flops must sit behind a gate, and idle power (clocks running, no
updates or scans) must stay at or below 15% of full-load standard-cell power.

Scan
----

Full scan with SDFH flops, swapped after the floorplan and stitched by location after a first global placement: four
chains a slice, and at the top three chains on ``clk`` and one on ``clk_export``, so no chain changes clock. No chain
ends on a synchronizer's first stage. Once the clock tree is built, each chain is ordered again by clock leaf: the
flops of one leaf buffer follow each other, in the order in which the chain first reached that leaf. A shift between
two leaves sees their skew and the derated clock paths below their common point, which cost a hold buffer in about
one link of four while the chains followed placement alone. Each chain keeps its flops and its first flop. Top-level ports ``scan_in[35:0]`` and ``scan_out[35:0]`` carry chains 4K to 4K+3
of slice K and chains 32 to 35 of the top.

Every flop is a scan flop, the reset and crossing synchronizers included, so no flop is left off the chains: 5,761 in
each ``base`` slice on chains of 1,440 and 1,441, 5,973 in each ``varlen`` slice on chains of 1,493 and 1,494, and
7,662 at the top on chains of 2,499, 2,499 and 2,500 on ``clk`` and 164 on ``clk_export``. Every reset acts through
the flops' data inputs, so the scan enable's mux keeps it out of shift and the reset synchronizers need no bypass. The
chains invert, since SDFH has only an inverted output, and the scan shift check counts the inversions of each chain.

RTL freeze
----------

The RTL was frozen at commit 7d07e3a, once both levels of ``base`` had passed a whole sign-off run. The ``varlen``
packer was synthesized and counted before the freeze (see Size), and the slice outline above holds both revisions with
one pin file. The RTL changed once after the freeze, at commit 7a166ed, for finding F4 of the design review: the
staging unit keeps each row it reads in flops instead of relying on the macro holding its output. Any later change
to the RTL needs a reason from a report, a review finding or a failing test.

The RTL changed a second time for release 1.1, for finding L6: the transmitter loads the busy bit of a status word as
the flag will be after the load edge (runs/eco1.rst). The failing bench step ``status_after_done`` is the reason.
It changed a third time at commit b606916, because a slice's scan stopped once seven frames waited in staging however
few rows they held: staging now keeps one frame descriptor a row (runs/staging.rst). The failing cases of the
``backpressure`` run are the reason. Every top of both grades is built from the fixed RTL.

Spare cells and metal-only ECOs
-------------------------------

Both levels carry a field of spare cells, so that a fix found once the base layers are fixed can be made in metal
alone. A cluster holds two inverters, NAND2, NOR2, AOI22 and OAI22 (enables and two-way selects), XOR2 (compares), a
buffer, a scan flop (SDFHx1, for a new state bit) and the tie cell that holds the cluster's inputs, all LVT, in a block
of two rows 2.43 um wide (1.21 um2). The spares stage places the clusters after the macros, taps and grid and before
global placement, each at the legal place nearest its grid point, and fixes them.

================================= ======================== ======================== ==========================
Item                              Slice                    Top                      Derivation
================================= ======================== ======================== ==========================
Grid                              15.12 x 14.04 um         two rows in the spine,   every standard cell within
                                                           30.24 um apart along it  about 15 um of a cluster in
                                                                                    the slice, 30 um in the
                                                                                    spine
Clusters                          40                       44                       about 1% of the level's
                                                                                    cell area (4,177 and
                                                                                    4,963 um2 in release 1.0)
================================= ======================== ======================== ==========================

The top's strips, which hold the port and hold buffers of the slices' update inputs, have no clusters. Every spare is
named ``spare_<column>_<row>_<kind>``, its inputs are on the cluster's tie, its outputs are open and the flop's clock is
tied low, so the field draws only leakage and joins no scan chain. A cell with the prefix and an open output is a
spare: scan stitching leaves it out, the floorplan, cell and scan-shift checks count it apart, repair holds the spare
gates and their tie nets so that no tie is split, recovery skips it, and the dangling-cell cleanup keeps it. A spare
whose output an ECO connects is a design cell from then on. ``make check-spares`` checks that the final layout holds
the whole placed field.

A metal-only ECO starts from a copy of the base-layer top's final database, fill included (``frozen.start.odb`` in
``cse_top-REV-eco1``). It writes the fix as connections of spare pins to existing nets and cuts of existing
connections, creates, deletes, moves or resizes no instance, and runs no repair or recovery. It reroutes the touched
nets with incremental global and detailed routing, then extracts and times every corner, and lists every net that the
router changed against its own list. The ECO'd tops are signed off with the sign-off's frozen check (base layers,
pins and outline kept, and the layers that the routing left unchanged). An ECO that uses a spare flop must clock it
from an ungated leaf whose sinks have hold slack to spare at FF, time hold on every sink of that leaf, and link the
flop into a scan chain by rewiring SE, SI and QN, because no hold buffer can be added in metal. The scripts of the
ECO of release 1.1 (flow/metal_eco.mk, flow/metal_eco.tcl, flow/metal_eco_timing.tcl and flow/cse_top.eco1.tcl, with
designs/cse_top-REV-eco1.json and signoff/cse_top-eco1.toml) are outside the build, and run at commit 8fbbf52.
1.2 GHz grade
-------------

The engine is also built as a faster grade whose core clock runs at 833.33 ps (1.2 GHz) with the corners, uncertainty
and OCV of the 1.125 GHz grade. It is a mask set of its own, in both levels and both revisions, with the outline and
pins of release 1.1, so either grade drops into the same place. It is built from the fixed RTL with the spare field
and needs no ECO. Its configurations are ``cse_slice_1200-REV`` and ``cse_top_1200-REV``, built with ``make
GRADE=1200`` into folders of those names from constraints/LEVEL_1200.*.sdc. The flow reads flow/LEVEL_1200.cfg.tcl
after the level's own settings, so every closure means of the grade is a setting that the 1.125 GHz grade never
reads.

views/release-1.1.sums and views/release-1.2.sums hold the sums of the GDS, netlists and parasitics of releases 1.1
and 1.2, taken without the lines that only record a date. Their check (scripts/release_sums.mk) is outside the build,
since both grades now place the slice with the larger descriptor store, and runs at commit 8fbbf52.

Budgets
~~~~~~~

The neighbouring blocks close at the same clock, so the specification's ports keep their share of the cycle. The
project's own core-clock budgets are derived again for the shorter cycle.

=================================== ====== ============ ============ =================================================
Port or bound                       Level  1.125 GHz    1.2 GHz      Reason
=================================== ====== ============ ============ =================================================
``updK_valid``, index, increments   top    445 ps in    417.25 ps in The specification's 50.07% of the cycle
``updK_ready``                      top    400 ps out   375 ps out   The same 45% share of the cycle
``cfg_*``, both directions          top    360 ps       337.5 ps     The specification's 40.5% of the cycle
``exp_*`` and ``exp_ready``         top    450 ps       450 ps       Timed on the unchanged 1.0 GHz export clock
``upd_*`` inputs                    slice  470 ps in    452.25 ps in 417.25 ps at the top's port, 25 ps for the strip
                                                                     buffer and 10 ps for the slices' clocks, which
                                                                     reach their registers up to 10 ps ahead of the
                                                                     top's registers at SS once aligned
``upd_ready``                       slice  420 ps out   395 ps out   375 ps at the top's port plus 20 ps for the strip
Other inputs and outputs            slice  250 ps       250 ps       A register beside the slice and about 20 um of
                                                                     wire, which the period does not change
Reset and crossing bounds           top    888 ps       833 ps       One core period in whole picoseconds; the
                                                                     export reset keeps one export period (1,000 ps)
=================================== ====== ============ ============ =================================================

The grade's sign-off configurations carry their own shift-mode entries for the update and configuration ports, since
the functional ports keep their budgets in shift mode. ``make check-bounds`` reads the constraints as the top's
sign-off wrote them back (effective.sdc, both modes, every corner) and holds each ``set_max_delay`` to the grade's
bound.

SLVT budget
~~~~~~~~~~~

An SLVT cell leaks about 98 times as much as the same cell in RVT and 10 times as much as in LVT, and leakage goes
on while the design is idle, so the idle-power target (idle standard-cell power at most 15% of that at full load, at
TT) limits SLVT before the 32% cap does. scripts/leakage_by_vt.py adds up the cells' leakage by Vt from the kit's TT
Liberty for the routed netlists. On the release 1.1 layouts leakage is 5.7% (``base``) and 6.4% (``varlen``) of the
design's idle standard-cell power; the rest is the clock trees. At 833.33 ps switching power grows by 888.89 / 833.33
= 1.067 and leakage does not, so the release's idle ratio would read 12.50% and 11.74%.

================================================ =========================== ===========================
At 833.33 ps, release 1.1 Vt mix as the start    ``base``                    ``varlen``
================================================ =========================== ===========================
Leakage that can be added before 14%             619 uW                      950 uW
Mean extra leakage of a cell moved to SLVT       13.6 nW from RVT,           13.7 nW from RVT,
                                                 21.9 nW from LVT            21.4 nW from LVT
18% SLVT at every level, cells moved from RVT    545 uW, idle ratio 13.82%   568 uW, idle ratio 13.10%
18% SLVT at every level, cells moved from LVT    879 uW, idle ratio 14.62%   887 uW, idle ratio 13.85%
================================================ =========================== ===========================

Each level may therefore hold at most 18% SLVT cells (``check_slvt_budget``, a line of ``make check-cells``). The same
share at every level divides the leakage allowance by cell count, and each level can be judged on its own. The margin
of about one point under 15% covers the state-dependent leakage, which the idle-power run reads 8% above the Liberty
means, and the cells that upsizing adds.

Spare cells in the update-port strips
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the 1.125 GHz grade the strips' port and hold buffers lie up to 115 um from a cluster. The 1.2 GHz top places one
row of smaller clusters along the middle of each strip, after the spine's clusters, which stay as they are. A strip
cluster holds what a fix on a port or hold buffer needs, all LVT, in two rows 0.918 um wide (0.481 um2): TIELOx1,
BUFx4 and NAND2x1 in the bottom row and two INVx1, BUFx2 and NOR2x1 in the top row. Strip clusters are named like the
spine's, with the grid's next row numbers (``spare_<column>_8_<kind>`` in the south strip, ``_9_`` in the north one).

======================= =================================== ====================================================
Item                    Top, 1.2 GHz grade                  Derivation
======================= =================================== ====================================================
Strip pitch             47.52 um from x = 23.76 um          11 M5 strap pitches, so every point of a strip lies
                                                            within 26.2 um of a cluster, 27.4 um at the die's
                                                            east end
Strip clusters          14 a strip, 28 in all, 13.47 um2    worth 11 spine clusters of 1.210 um2
Field                   44 + 28 clusters, 66.72 um2         about 1.3% of the top's standard-cell area
Share range             1.1% to 2.0%                        the spine's 0.8% to 1.5% for 41 clusters, scaled by
                                                            55 / 41 for the field's 55 clusters' worth
Reach limit             30 um over every cell of the top    the field check's reach covers spine and strips
======================= =================================== ====================================================

``make GRADE=1200 check-spares-strips-bad`` removes the strip cluster nearest slice 4's first update pin from a copy
of the final layout, and the reach item must then fail alone.

Four-slice derivative
---------------------

The 25.6 Tb/s member of the switch family has 32 ports of 800G, and its engine has four slices. It places the
1.125 GHz grade's slice as a hard macro (``cse_slice-base`` and ``cse_slice-varlen``) and adds a top of its own,
``cse_top4``, in a new outline. It closes at the
1.125 GHz grade's clocks, corners, uncertainty and OCV, in both revisions, and is built from the fixed RTL, so it
needs no ECO. Its configurations are ``cse_top4-base`` and ``cse_top4-varlen``, laid out with ``make top4-gds`` into
folders of those names from constraints/cse_top4.*.sdc. flow/cse_top4.cfg.tcl reads the eight-slice top's settings
and changes only what it names.

================ =================================== ================ ============== ==================================
Level            Module                              Instances        Planned cells  Sign-off configuration
================ =================================== ================ ============== ==================================
Slice            ``cse_slice``                       ``u_slice0`` to  as above       ``cse_slice-base``,
                                                     ``u_slice3``                    ``cse_slice-varlen``
Top              ``cse_top4`` (own logic only)       1                12,000         ``cse_top4-base``,
                                                                                     ``cse_top4-varlen``
================ =================================== ================ ============== ==================================

RTL
~~~

``cse_top4`` instantiates four slices, two merge nodes and the eight-slice top's shared units. The units whose width
follows the slice count take a parameter ``SLICES``: the receiver ``cse_cfg_rx`` (access vector and the slice check),
the transmitter ``cse_cfg_tx`` (the done pulses it collects) and the broadcast ``cse_snap_bcast`` (one column of
registers for each north and south pair). The broadcast keeps its three register stages, so ``snap_start`` still
reaches every slice three edges after the accepting edge. At four slices the receiver answers a threshold or class
command to slice 4 to 7 with BAD_ARGUMENT (see *Skiddaw-CSE interface*, section "Four-slice engine").

The eight-slice tops of both grades read release 1.1's copies of those three files from rtl/release-1.1, so their
own logic is that of release 1.1. The first synthesis of ``cse_top4`` gave 11,549 cells in both
revisions, 5,324 of them flops and 59 clock gates, 3.8% under the planned 12,000, so the plan stands. The eight-slice
top has 16,802 cells. The difference is two merge nodes and the broadcast's registers for four slices and two
columns.

Floorplan
~~~~~~~~~

The outline keeps the eight-slice top's height, strips, spine and channel and takes the width of two slices:

================================ ==========================================================================
Dimension                        Derivation
================================ ==========================================================================
Width 339.136 um                 2 x 156.816 um slices, one 7.344 um channel, 9.072 and 9.088 um at the
                                 west and east ends, as in the eight-slice top
Height 216 um                    2 x 88 um slices, the 30 um spine, 2 x 5 um strips
Area 73,253 um2                  an aspect of 1.57:1, under the limit of 73,300 um2
Slice origins x = 9.072 and      the eight-slice top's first two columns, 164.16 um (38 M5 strap pitches)
173.232 um                       apart, so the M5 straps keep their offset against every update pin
================================ ==========================================================================

Centering the slices and snapping them to the 0.432 um grid would also give 9.072 um at this width, but a width of
338.976 um (the margins left out) would snap them to 8.64 um, where a VSS strap runs 0.19 um from ``upd_index[4]``
of every slice. The floorplan therefore sets the west origin (``floorplan_west_x``) instead of deriving it, and the
floorplan check holds every M5 strap at least 0.3 um from every update pin of the top and of its slices (0.360 um in
both revisions).

Configuration, export, clock, reset and scan pins keep the eight-slice top's positions on the west edge, so that the
management and DMA routes of the 51.2 Tb/s floorplan carry over. views/cse_top4.pins is written by
scripts/top4_pins.py from views/cse_top.pins: every west-edge pin keeps its shape, slices 0 and 1 keep their update
pins, and slices 2 and 3 (south, columns 0 and 1) take those of the eight-slice slices 4 and 5. The floorplan check
compares every west-edge pin with views/cse_top.pins. ``make check-floorplan-top4-bad`` moves the slices to x = 8.64
um and one west pin a track north, and the check must fail on the straps and the pin alone.

The spine keeps the configuration, framing, CRC and export FIFO at its west end and the two merge nodes under their
columns. It is half as long, so its west half holds most of the top's cells, and it was judged at placement and
global routing first: the global routes of ``cse_top4-base`` use 6.6% of M2, 18.2% of M4 and 15.1% of M6 with no
overflow, and the tightest gcell is at 104% of what detailed routing can fill (0.0% of the die above 100%), against
111% and 0.2% in the eight-slice top.

Power grid, budgets and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid is the eight-slice top's (M5 and M6 straps at 4.32 um, M7 straps of each supply 5 um apart over the
slices), and the IR-drop limits stay at 2% at the top and 1% in the slice. The ports and budgets are those of the
eight-slice top for slices 0 to 3: update inputs 445 ps, ``updK_ready`` 400 ps, configuration 360 ps, export 450 ps
and ``exp_ready`` 450 ps. The slice is the released one, so its own budgets do not change. The reset and crossing
bounds stay at one core period (888 ps). Scan has 20 chains: ``scan_in[4K+3:4K]`` of slice K, chains 16 to 18 of the
top on ``clk`` and chain 19 on ``clk_export``.

Spare cells
~~~~~~~~~~~

The top's spine keeps the eight-slice grid of clusters (two rows 15.12 um apart, 30.24 um along the spine), which
gives 22 clusters at this width. Both strips get a row of the small strip clusters of the 1.2 GHz grade, at 47.52 um
from x = 27.0 um, which centres seven clusters a strip on the die and puts every point of the rows within 29.3 um of
a cluster (the worst point is the die's south-west corner). The reach check covers every cell of the top
(``spares_reach_scope core``). The field is 22 spine and 14 strip clusters, 33.36 um2. The 14 strip clusters are
worth 5.6 spine clusters, so the field is about 28 clusters' worth, and 1% of the top's standard-cell area (about
3,370 um2 once routed) is 28 clusters. The eight-slice range of 0.8% to 1.5% therefore stands.
