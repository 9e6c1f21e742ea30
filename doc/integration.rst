Skiddaw-CSE integration
=======================

Skiddaw-CSE is the counter snapshot and export engine of the switch. You place it as one hard block, ``cse_top``,
which holds eight copies of the slice ``cse_slice`` in two rows of four and the shared logic in a spine between the
rows. It takes updates from eight pipes on ``clk``, commands on a 32-bit configuration channel, and sends framed records
on a 128-bit export stream on ``clk_export``. These notes give what you need to place, connect, time and test the
block. The protocols at the ports are specified in *Skiddaw-CSE interface*, and the sizes and budgets are derived in
*Skiddaw-CSE implementation plan*.

Hand-off
--------

``make handoff REVISION=base`` collects the views of one revision into ``build/handoff-base/``. It stops if any input is
missing or older than the file it was made from. ``manifest.txt`` names the commit the views were built from (with
``-dirty`` when the checkout had changes) and gives the sha256 of every file, so you can check a delivery with
``grep -v '^#' manifest.txt | sha256sum --check``.

The top's views come from ``build/cse_top-REV``, built from the fixed RTL on the slices of the same build.

``make GRADE=1200 handoff`` delivers the 1.2 GHz grade into ``build/handoff_1200-REV/``, and ``make TOP_LEVEL=cse_top4
handoff`` the four-slice engine of the 25.6 Tb/s switch into ``build/handoff4-REV/``. The four-slice hand-off holds
the same kinds of file with ``cse_top4`` in place of ``cse_top``: its top places the 1.125 GHz slice four times, in two rows of two, in an outline of 339.136 x 216 um, and its west-edge pins lie at the eight-slice block's
positions (*Skiddaw-CSE interface*, section "Four-slice engine", and *Skiddaw-CSE implementation plan*, section
"Four-slice derivative"). Every manifest names the product, the speed grade and the commit.

=========================================== ==============================================================================
File                                        Contents
=========================================== ==============================================================================
``cse_top.gds``                             Layout of the block, with the eight slices merged in
``cse_slice.gds``                           Layout of the slice alone
``cse_top.lef``, ``cse_slice.lef``          Abstracts with the outline, signal and supply pins, and blockages
``cse_top.<corner>.lib``                    Timing models of the block at SS, TT and FF (``slow``, ``typical``,
                                            ``fast``)
``cse_slice.<corner>.lib``                  Timing models of the slice at the same corners
``cse_top.v``, ``cse_slice.v``              Routed netlists, without taps and fill cells
``<level>.<corner>.spef``                   Parasitics of the routed layouts, one file for each corner name
``<level>.<mode>.<corner>.sdc``             Constraints of each level, mode (``func``, ``shift``) and corner
``manifest.txt``                            Commit, notes and checksums
=========================================== ==============================================================================

Every view is written from the final layouts, which the repeater recovery stage hands on after routing and the ECO
stage. The slice's abstract is also committed as ``views/cse_slice.lef``, and the sign-off of each revision checks
that the abstract it builds is the same file. A delivery of release 1.0 holds the 31 files above for each revision,
and runs/release-1.0.rst lists the manifests of the release build.

The top's netlist instantiates ``cse_slice`` eight times, so a flat analysis reads both netlists and both levels'
parasitics. The kit has one extraction rules file, so the three SPEF files of a level are the same extraction under
three names, as the manifest notes.

Each ``.sdc`` stands alone. The sources in ``constraints/`` count every port budget from the mean clock arrival at the
registers, which they measure when the timer reads them. The hand-off files give that mean as a number for the layout
and corner named in the header, and propagate the clocks. The sign-off times each port from one register near the
mean instead, with that register's late or early arrival, so its port slacks differ from those of these files by up
to the register's distance from the mean. The header lists the register with its early and late arrival.

The timing models carry the insertion delay of each clock tree (``min_clock_tree_path`` and ``max_clock_tree_path``),
so your clock tree can balance the block's clock ports against your own registers. The models leave out the
exceptions that the constraints give with ``-to`` or ``-through``. The reset inputs therefore carry setup and hold arcs
to their clocks, and ``scan_out`` its functional setup arcs, although the block's own constraints relax both. You can
waive these checks, because both resets are asynchronous and the scan outputs carry data only in shift mode.

Outline and pins
----------------

The block is 667.456 x 216 um and each slice 156.816 x 88 um. Slices 0 to 3 form the north row from west to east and
slices 4 to 7 the south row. The block routes signals on M1 to M7 and has its supply pins on M7, so keep chip wiring
over it on the layers above M7.

========= ======= ====================================================================================================
Edge      Layer   Pins
========= ======= ====================================================================================================
West      M4      ``clk``, ``clk_export``, ``rst_n``, ``rst_export_n``, ``cfg_*``, ``exp_*``, ``scan_en``,
                  ``scan_in``, ``scan_out``
North     M5      ``updK_*`` of slices 0 to 3, each on the die edge directly outside its slice
South     M5      ``updK_*`` of slices 4 to 7, in the same way
========= ======= ====================================================================================================

Every pin's name, layer and shape is in the pin file ``views/cse_top.pins`` (and the slice's in
``views/cse_slice.pins``). scripts/write_pins.tcl wrote both from the base floorplans of commit c44b704, and no target
writes them again. Both revisions place their pins from these files, so the pins and the outline do not change
with the revision. ``make compare-pins`` checks this on the final layouts of both revisions.

Clocks
------

Both clocks come from the chip through their ports on the west edge. They are asynchronous to each other, and the
block builds its own tree for each from the port.

============== ============== ============== ========== =========================== ======================================
Clock          Port           Functional     Shift      Uncertainty (setup, hold)   Domain
============== ============== ============== ========== =========================== ======================================
``clk``        ``clk``        888.89 ps      10 ns      25 ps, 8 ps                 Slices and spine
``clk_export`` ``clk_export`` 1,000 ps       10 ns      30 ps, 8 ps                 Export FIFO read side, export port
============== ============== ============== ========== =========================== ======================================

The functional periods give 1.125 GHz and 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). The block assumes that each
clock port is driven like every other input (see `Port budgets`_). The mean arrival of each clock at the block's
registers is in the header of every hand-off ``.sdc``, and the skew of each domain through the hierarchy is measured by
``make flat-timing``. Both clocks must run during a reset.

Resets
------

``rst_n`` resets the core domain and ``rst_export_n`` the export domain. Both are active low and asynchronous at the
port. Each is synchronized to its own clock for assertion and for release, so a domain enters and leaves reset at a
rising edge of its clock and its outputs never change between edges. The block bounds the path from each reset port
to its synchronizer to one period of its clock, so you need not time the reset inputs against the clocks. At power-up,
hold both resets low together for at least 16 cycles of each clock.

When a reset input falls, the domain's ready and valid outputs are low by the sixth rising edge of its clock:

========================================= ======
Stage                                     Edges
========================================= ======
Two-stage synchronizer                    2
Reset tree to the slice pins              2
Slice ``upd_ready`` flop cleared          1
Last transfer possible at the next edge   1
========================================= ======

No transfer completes at the seventh edge or later. Transfers in the cycles before are taken as usual and may be lost
in the reset. The release takes the same path, two edges through the synchronizer and, in the core domain, two more
through the reset tree, which brings all eight slices out of reset in one cycle. Each slice then writes zeros into its live counters and last-exported values,
which takes 256 cycles. Every ``updK_ready`` and ``cfg_in_ready`` stays low until all slices have finished and rises in
one cycle, and an update or command offered in that cycle is taken.

=================== ===================================================== ==================================================
Reset               Clears                                                Export stream
=================== ===================================================== ==================================================
``rst_n``           Counters, last-exported values, thresholds, class     ``exp_valid`` falls within 8 export cycles after
                    map, staging, snapshot and sequence numbers, busy     the seventh rising edge of ``clk`` that follows
                    flag. A snapshot in progress ends without a done      the fall of ``rst_n``. The frame in flight is cut
                    status.                                               without a trailer, and the next beat is a header
                                                                          with sequence number 0.
``rst_export_n``    Export port and export FIFO                           ``exp_valid`` stays low during the reset. The
                                                                          frame leaving is cut and the rest of it dropped,
                                                                          the frames in the export FIFO are lost, and the
                                                                          other records follow in whole frames with the
                                                                          sequence numbers going on.
=================== ===================================================== ==================================================

Export stream
-------------

The records cross from ``clk`` to ``clk_export`` inside the block, through an asynchronous FIFO whose Gray pointers pass
two-stage synchronizers. An entry is read only after the synchronized write pointer has passed it. Every ``exp_*`` port
is on ``clk_export``, so you need no synchronizer of your own.

The stream carries frames, each a header beat, payload beats and a trailer beat that holds the frame's CRC.
``exp_first`` is high with the header and ``exp_last`` with the trailer. Counter data can take any value, so your
collector must find the frames by these two flags and never by the data. It drops any unfinished frame when it sees
``exp_first``, checks each frame's CRC at ``exp_last``, and counts a gap in the sequence numbers as lost frames. After
a core reset the sequence number starts again at 0. The header, payload and CRC are specified in *Skiddaw-CSE
interface*, section Frames.

``exp_valid`` may drop between the beats of a frame. When you hold ``exp_ready`` low, the export FIFO fills, then the
merge and the slices' staging, and then the scans wait. Updates are never held up by the export stream beyond the
scan's slot schedule.

Port budgets
------------

A budget counts from the mean arrival of the port's clock at the block's registers. An input budget is the latest time
at which the input may settle. An output budget is the time left to the chip, so the block's output settles at the
latest one period less the budget after the mean arrival. The least delay is 0 at every port, so an input must not
change before the mean arrival, and an output may change right after it.

=========================== ====== ============== ========== ===========================================================
Ports                       Dir    Clock          Budget     Note
=========================== ====== ============== ========== ===========================================================
``updK_*`` inputs           in     ``clk``        445 ps     Valid, index, bytes and packets, straight to slice K
``updK_ready``              out    ``clk``        400 ps
``cfg_*`` inputs            in     ``clk``        360 ps     ``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready``
``cfg_*`` outputs           out    ``clk``        360 ps     ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``
``exp_ready``               in     ``clk_export`` 450 ps
``exp_*`` outputs           out    ``clk_export`` 450 ps     ``exp_valid``, ``exp_data``, ``exp_first``, ``exp_last``
``scan_in``, ``scan_out``   both   the chain's    2,000 ps   Setup is checked in shift mode only
``rst_n``, ``rst_export_n`` in     none                      Asynchronous
=========================== ====== ============== ========== ===========================================================

Every input, clocks included, is timed as driven by a ``BUFx4_ASAP7_75t_L``, and every output as loaded with 10 fF.
Your design must meet the budgets with its own clock arrival at the launching and capturing registers measured against
the block's mean arrival, drive the ports at least as strongly as that buffer, and load them no more than 10 fF. The
functional ports keep their budgets in shift mode.

Supplies and IR drop
--------------------

The block has one supply pair, ``VDD`` and ``VSS``. The slice's grid runs from M1 to M6 and ends in M6 supply pins. The
top's M7 straps, 0.544 um wide with each supply's straps 5 um apart, run the full height of the block over the slices
and join those pins. The M7 straps are the block's supply pins in ``cse_top.lef``.

Join your grid to every M7 strap along its whole length. The block's IR analysis feeds each strap along its length, and
each slice's current enters the top at its M6 pins and walks along them to the nearest strap. The static IR-drop limit
of 3% per rail is shared as 1% inside the slice and 2% at the top, because the drops of the two levels add. The
sign-off of each level measures its share (``make signoff``).

Scan
----

Every flop of the block is a scan flop, the reset and crossing synchronizers included, on one of 36 chains. Chain k
runs from ``scan_in[k]`` to ``scan_out[k]``, and no chain changes clock.

========== ================ ================
Chains     Runs through     Clock
========== ================ ================
4K to 4K+3 Slice K          ``clk``
32 to 34   Top              ``clk``
35         Top              ``clk_export``
========== ================ ================

To shift, hold ``scan_en`` high and run both clocks at 100 MHz. ``scan_en`` opens every clock gate through its test
enable. In functional mode hold ``scan_en`` low, and the scan inputs are ignored. Every reset acts through the flops'
data inputs, so the scan multiplexer keeps it out of the shift and no reset bypass is needed.

The four chains of a slice are of about equal length, and so are the top's three on ``clk``. The chains invert, because
the scan flop has only an inverted output. ``make scan-shift CHECK_STAGE=final`` writes each chain's length and
whether it inverts to ``build/checks-<revision>/scan-top/scan_chains.svh``, and shifts every chain through the final
netlists. The layout writes each chain's first and last flop to ``reports/scan_chains.txt`` in each level's build
folder.

Memories
--------

Each slice holds seven SRAM macros of the kit: four ``fakeregfile_128x64``, two ``fakeram_256x128`` and one
``fakeram7_64x256``. The kit gives them a typical timing view only, which every corner uses, so the constraints derate
them by 10% early and late instead of the 5% of cells and nets. The slice's timing models carry this derate. If you
time the slices flat from ``cse_slice.v``, apply the same derate to the macro instances, as
``constraints/cse_top.flat.func.sdc`` does.

The kit ships no layout for these macros, so their cells are empty in both GDS files. Its simulation models do not fit
either, since the register file's model has the wrong ports and the 64x256 has none, and the project's own models are
in ``models/macros/``. SRAM power is taken as 6 mW for each ``fakeram_256x128`` and ``fakeram7_64x256`` and 3 mW for
each ``fakeregfile_128x64``, which is 30 mW a slice.

Revisions
---------

Two revisions are built from one tree and differ only in the record packer of the slice. ``base`` writes fixed 144-bit
records, and ``varlen`` variable records of 16 to 144 bits that drop the leading zero bytes of each delta. The outline,
the pins and the timing budgets are the same, so your floorplan and constraints do not depend on the choice.

The choice depends on the collector software. A ``varlen`` record gives the length of each delta in bytes (LB and LP),
so the collector must decode each record's length before it can find the next, while ``base`` records all have the
same size. The header's record format field (0 fixed, 1 variable) tells the collector which it receives. Build the
chosen revision's hand-off with ``make handoff REVISION=base`` or ``REVISION=varlen``.

Open items
----------

What is not finished is listed in the Status section of the README (README.rst). Check it before you take a revision
into the chip.
