Skiddaw-CSE design review
=========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second time
by reading the plan against the requirements. Each finding below was shown with a concrete failing case. The table
gives the case, the fix that went into the plan and the RTL, and the test or run that covers it. Bench runs are named
by their ``+test`` argument of tb/tb_cse.sv, and the protocol models by their make target in model/model.mk.

First review
------------

===== ======== ================================================ ============================================ ================================================
Id    Severity Failing case                                     Fix                                          Covered by
===== ======== ================================================ ============================================ ================================================
R1    serious  Updates to counter c two cycles apart: the       Bypass from the write stage as well as the   ``pipeline`` (c c, c x c, c c c at full rate,
               second read meets the first write on one edge,   add stage, the add stage first               with and without a scan); ``pipeline_two`` and
               the register file returns the old word and the                                                ``pipeline_four`` models; the variant without
               first update is lost                                                                          the write-stage bypass fails
R2    serious  The scanner read the single-port shadow at p+1   Shadow read in the bubble's write stage      ``pipeline`` (scan under full-rate first-touch
               while a copy from an update at p-2 wrote it      (p+3), live data delayed two cycles          updates); assertion in ``cse_shadow_mem``;
                                                                                                             models, variant with the read at p+1 fails
R3    serious  ``saved`` looked up two cycles before the write  ``saved`` set at the lookup, the bypassed    ``pipeline`` (one counter around the freeze and
               it guards: two updates after the freeze both     operand copied, shadow read at p+3           around its own slot); models, variants with
               copied                                                                                        ``saved`` set late or the raw word copied fail
R4    serious  The 128-cycle sweep left last-exported rows      256-cycle sweep of last-exported; ready and  ``reset_core`` (snapshot in the first cycle
               128 to 255 unknown                               ``cfg_in_ready`` low until every slice is    after the sweep, all counters checked)
                                                                done
R5    minor    Last-exported was written for dropped deltas,    Written only when the record enters staging  ``threshold`` (a counter grows under its
               so a slowly growing counter was never exported                                                threshold for several snapshots, then is
                                                                                                             exported with the sum)
R6    serious  Gates closed during reset and the sweep, so the  Every gate enabled during reset and the      ``reset_core`` in the four-state simulator;
               zone stayed unknown and shift would stop         sweep, test enable from ``scan_en``          ``make reset-x`` (no control output unknown
                                                                                                             after reset); ``make scan-shift`` through
                                                                                                             every chain with ``scan_en`` high, both
                                                                                                             on the routed netlists in ``make signoff``
R7    serious  A registered reset tree left ``updK_ready``      Ready and valid flops cleared first, the     ``reset_core`` and ``reset_export`` hold
               high for 4 edges after ``rst_n`` fell            logic one cycle later, a bounded latency     valid across the reset and fail on a
                                                                                                             transfer at the 7th edge or later, also
                                                                                                             on the routed netlists (sign-off gatesim)
R8    serious  Resetting one FIFO side moved its Gray pointer   Both sides reset together, pointers never    ``reset_core`` and ``reset_export`` in
               by several bits, and a cut frame ran into the    zeroed while the other side can see them,    mid-frame: next beat is a header with
               next                                             cut frames abandoned, frames numbered        ``exp_first``, correct CRC, next sequence
R9    serious  A second SNAPSHOT during a scan froze the        Busy flag from acceptance to the done        ``config`` (during the scan and during the
               slices again                                     status; BUSY response, nothing broadcast     export); ``messages_two`` and
                                                                                                             ``messages_three`` models
R10   minor    About 3 cycles of uncounted slack in the         Every stage counted in the plan; slots from  ``workload`` prints ``snapshot_cycles`` (1,037
               1,040-cycle path                                 the freeze; packer write before the drain    in ``base`` and ``varlen``); every run checks
                                                                                                             256 scan slots a slice before the done status
===== ======== ================================================ ============================================ ================================================

Second review
-------------

===== ======== ================================================ ============================================ ================================================
Id    Severity Failing case                                     Fix                                          Covered by
===== ======== ================================================ ============================================ ================================================
S1    serious  An export reset in mid-frame lost part of a      Frames start and end on beat boundaries of   ``reset_export`` in mid-frame, with every
               record; the framer then sent a new header and    whole records. The framer drops the rest of  later record checked against the model
               the rest of the cut frame, misaligned under a    the cut frame through its last beat, and
               valid CRC                                        only records outside it survive
S2    serious  After a core reset alone the collector could     ``exp_first`` output marks every header      ``reset_core`` with a collector that is not
               not find the next header, so it also lost the    beat; the collector drops an unfinished      cleared by the reset
               next good frame                                  frame when it sees it
S3    serious  Asynchronously asserted resets switched ready    Reset inputs synchronized for assertion as   ``reset_core`` and ``reset_export`` check
               and valid in the setup window of running         well as release; ready and valid flops       the bounded latency; clock-gate enables and
               neighbours and could glitch clock-gate enables   first, the logic one cycle later             ready now come from flops only
S4    serious  A slice holding the merge for a frame whose      At most 16 records a frame; a slice offers   ``merge`` (slice 0 passes counter 0 only,
               scan was still running stalled the others, so    a frame only when all of it is in staging,   slice 1 all 256, snapshot within 1,040
               the snapshot took about 1,600 cycles             and closes a short frame at the scan's end   cycles); ``backpressure`` (seven full frames
                                                                                                             and a split record behind a held frame)
===== ======== ================================================ ============================================ ================================================

Findings on the signed-off base
-------------------------------

The ``base`` revision signed off at commit c44b704 was read once more against the requirements, with its reports, its
mutant survivors and its layout. Each finding was answered by a test, a run or a fix.

===== ======== ================================================ ============================================ ================================================
Id    Severity Failing case                                     Fix                                          Covered by
===== ======== ================================================ ============================================ ================================================
F1    minor    Mutant runs left survivors that the bench could  The interface now states that a due beat     ``merge`` stops the stream after each done
               not see: an export port that raises exp_valid    waits at the export port however long        status and fails on the late exp_valid;
               only after exp_ready returns, a drain that waits exp_ready stays low, and that a slice        tests/slice/slice_drain_tb.sv holds
               for the merge's ready, and a snapshot-zone gate  offers a staged beat within 3 cycles         drain_ready low and fails on the waiting
               held open                                        whatever drain_ready is; the held gate       drain; mutant runs top 29 of 30, slice 26 of
                                                                changes power only                           30; ``make idle-power`` for the gate. A bench
                                                                                                             check on the root gates' enables is not
                                                                                                             possible: the sign-off rejects a bench that
                                                                                                             reaches inside the design
F2    minor    Hold repair put 2,966 buffers into the routed    The clock tree stage stitches each chain     ``make hold-buffers`` (scan links 1,451 to 192
               slice, space that ``varlen`` needs; half sat on  again by clock leaf, so links no longer      in ``base``, 191 in ``varlen``); the scan
               scan links between flops of different clock      cross leaves but once per leaf               shift check of every chain; runs/closure.rst
               leaves
F3    minor    The memories' 10% derate was applied by the      constraints/cse_top.flat.func.sdc and        ``make flat-timing`` (same figures before and
               flat-timing script itself, not by the project's  .shift.sdc read the top's constraints and    after the move); ``flat-timing-bad``
               constraints                                      add the derate; the script sets none
F4    serious  The staging drain used the macro's output in     Each row is held in 256 gated flops from     The memory models drive unknown after every
               cycles after its read, which the kit does not    the cycle after its read; the models drive   cycle that is not a read; the old RTL fails the
               specify                                          unknown where the kit is silent              four-state bench; every port cycle unchanged
F5    minor    Top hold at FF was +4.1 ps, with no record of    The worst hold paths at the top are listed   runs/closure.rst, Top hold
               which paths bound it                             by class
===== ======== ================================================ ============================================ ================================================

Findings on the closure of both revisions
-----------------------------------------

Both revisions, as signed off at commit 1d7aebc, were read once more with the project's checks and the sign-off's
release bars. Each finding was answered by a fix and a run.

===== ======== ================================================ ============================================ ================================================
Id    Severity Failing case                                     Fix                                          Covered by
===== ======== ================================================ ============================================ ================================================
F6    minor    The global routes read the top's update ports 40 The route stage prices the global routes     runs/top-route-rc.rst (update inputs 48 ps short
               to 55 ps worse than extraction, and the top's    with layer values fitted to extraction, and  before and 9 ps after, on average)
               stop on a setup miss there had been raised to 70 the stop is 45 ps.
               ps                                               scripts/correlate_parasitics.tcl compares
                                                                the two path by path
F7    serious  Idle standard-cell power was 15.05% and 17.48%   The slice gathers its root-clock gates,      ``make idle-power`` on the final layouts, ``make
               of full load against 15%, because each slice's   moves each gate's own buffers behind it and  clock-trunk`` at the clock-tree stage, and
               ungated trunk had grown to 46 buffers            sizes the trunk down. The top aligns the     runs/idle-power.rst with every attempt
                                                                slices' clocks with its registers
F8    serious  At a release the slice's mutant check counts     tb/tb_slice.sv, a self-checking bench of the ``mutants`` of both slice configurations under
               only the design's own bench, the top's, which    slice alone written from the interface and   ``--release`` (runs/mutants.rst)
               caught 25 of the slice's 30 draws                the model, is the slice's design bench
F9    minor    Repeater recovery ran after routing, but the     The recovered layout is the final layout,    ``make recover-bad``, runs/recovery.rst and the
               final layout came from the ECO stage, so its     judged on extracted timing with no           sign-off of all four configurations
               savings were never signed off                    tolerance. Cells between ports and their
                                                                first registers keep their masters
F10   minor    The slice's abstract was not committed, and make views/cse_slice.lef is committed and checked ``rebuilt`` in both slice configurations
               pin-files would have rewritten the pin contract  with [[rebuilt]]. The pin files stay frozen,
               from the current netlists                        and the target is removed
===== ======== ================================================ ============================================ ================================================

Late-change review
------------------

The plan for the spare-cell field and the metal-only ECO of release 1.1 was read once against the design of release
1.0 and the sign-off's frozen check. Its first version made a new status bit the ECO's change. Finding L6 is a fault
of release 1.0, and its fix became the ECO's change instead. The ECO and its checks (the ``frozen`` check of
``cse_top-REV-eco1``) run at commit 8fbbf52, since every top is now built from the fixed RTL.

===== ======== ================================================ ============================================ ================================================
Id    Severity Failing case                                     Fix                                          Covered by
===== ======== ================================================ ============================================ ================================================
L1    serious  Incremental detailed routing also moves          The ECO stage compares every net's wires     ``frozen`` of ``cse_top-base-eco1`` and
               neighbouring wires, clock trunks included, in    with the start, lists the changed nets       ``cse_top-varlen-eco1``, with ``nets_rerouted``
               the crowded west end of the spine, so a frozen   against its own ECO nets, times every corner explained net by net in runs/eco1.rst
               layer list chosen in advance fails and moved     after extraction, and freezes only the
               clock wires change skew that nobody timed        layers that stayed unchanged
L2    serious  A patch copied from a new synthesis adds and     The patch is written as connections of       ``cells_added``, ``cells_removed``,
               removes cells, and rewiring a constant input     spare pins to existing nets and cuts of      ``cells_resized`` and ``cells_moved`` are 0 in
               leaves its tie cell dead for the dangling-cell   existing connections. No instance is made or ``frozen``, and ``equiv`` proves the ECO'd
               cleanup to delete                                deleted, dead ties stay, and the stage runs  netlist against the fixed RTL
                                                                no repair or recovery
L3    serious  A spare scan flop with its clock tied stops      Every spare carries the prefix ``spare_``,   The floorplan, cell, scan-shift and field checks
               scan stitching, fails the scan coverage and      which stitching, the checks, repair,         on both levels, each with a bad input (a design
               reads as a stray clock pin in the gated-flop     recovery and the cleanup recognise with its  flop given the prefix, a spare moved or
               check; a dont_touch on it stops the tree         open outputs. Spare flops carry no           removed)
               builder                                          dont_touch
L4    serious  Changing the RTL in place leaves the base-layer  The ECO'd tops have names, build folders     ``make signoff`` from a clean checkout builds
               top with the fix already in it, and the flow's   and configurations of their own              and judges all six configurations, with
               copy of the recovered layout over ``final.*``    (``cse_top-REV-eco1``), and the base-layer   ``git status`` empty before and after: the
               would overwrite an ECO written into the same     tops are built from the release 1.0 RTL of   release build of 459d0cf did, in one build
               folder                                           the configuration path, in rtl/release-1.0   folder (runs/release-1.1.rst)
L5    serious  A spare flop's clock stub slows its whole leaf,  An ECO that uses a spare flop takes an       No test: this ECO uses no flop. The rule stands
               where the top holds at FF with 7.5 and 5.9 ps,   ungated leaf with hold slack to spare, times in the plan for later ECOs
               and no hold buffer can be added in metal         hold on every sink of that leaf and links
                                                                the flop into a chain in metal
L6    serious  A READ_STATUS taken while the done status waits  Bit 17 takes the busy flag as it will be     ``status_after_done``, seen failing on the
               in the output register (``cfg_out_ready`` low)   after the load edge (busy and not            release 1.0 RTL and passing on the fixed RTL
               is answered after it with bit 17 still set,      ``done_accepted``), in the RTL and then as   and on the ECO'd netlists (sign-off
               because the word is built at decode              the metal-only ECO                           ``gatesim``); runs/eco1.rst
===== ======== ================================================ ============================================ ================================================

Speed-grade review
------------------

The plan for the 1.2 GHz grade was read once against the design, its constraints and the grade's limits. Each
finding holds a concrete failing case. ``make check-release-sums`` (G1) runs at commit 8fbbf52, since both grades now
place the slice with the larger descriptor store.

===== ======== ================================================ ============================================ ================================================
Id    Severity Failing case                                     Fix                                          Covered by
===== ======== ================================================ ============================================ ================================================
G1    serious  Closure means written into shared stage scripts, The grade's means are settings in            ``make check-release-sums`` in every
               or an RTL change in a file that the base-layer   flow/LEVEL_1200.cfg.tcl, which the 1.125 GHz ``make signoff``: the 1.125 GHz GDS, netlists
               tops build from, would rebuild the released      grade never reads; the grade needs no RTL    and parasitics against views/release-1.1.sums
               grade's base layers under the name of release    change; the released views' sums are         from a clean build of 459d0cf, and
               1.1, and the frozen and record checks would not  committed                                    ``check-release-sums-bad`` (a changed
               flag it                                                                                       resistance fails that view alone)
G2    serious  The reset and crossing bounds stay at 888 ps,    constraints/cse_top_1200.*.sdc derive the    ``make check-bounds`` on the constraints as the
               so at 833.33 ps a Gray pointer step can be       bounds from the core period (833 ps); the    grade's top sign-off read them (both modes,
               sampled two values apart                         export reset keeps 1,000 ps                  every corner), and ``check-bounds-bad`` with
                                                                                                             888 ps
G3    serious  Port budgets first written as 417.2 ps fail the  417.25 and 337.5 ps, ``exp_ready`` at        The ``sdc`` and ``slack`` items of the four
               locked 50.07%, ``exp_ready`` was scaled, and the 450 ps, and shift-mode entries of the        1.2 GHz configurations
               top's shift-mode entries hold 445 and 360 ps     grade's own in its sign-off configurations
G4    serious  Strip clusters at the spine's reach take the     28 smaller clusters in the strips, a share   ``make GRADE=1200 check-spares`` on both tops,
               field over the 0.8 to 1.5% range, and the reach  range of 1.1 to 2.0% and a reach over every  and ``check-spares-strips-bad`` (one strip
               check measures the spine alone                   cell of the top (doc/plan.rst)               cluster removed fails the reach item alone)
===== ======== ================================================ ============================================ ================================================

Derivative review
-----------------

The plan of the four-slice derivative was read against the requirements, the whole plan and the released project.
Broadcast depth, the two-node merge, resets and sweep, full staging, back-to-back snapshots, port budgets, IR drop,
skew, cells, spine congestion, the release build's size and idle power held. Each finding holds a concrete failing
case.

===== ======== ================================================ ============================================ ================================================
Id    Severity Failing case                                     Fix                                          Covered by
===== ======== ================================================ ============================================ ================================================
H1    serious  A width of 338.976 um (the margins left out)     An outline of 339.136 x 216 um (73,253 um2)  The floorplan check's strap clearance item on
               would centre and snap the slices to x = 8.64 um, and slice origins fixed at 9.072 and 173.232 both revisions (every M5 strap at least 0.3 um
               off the M5 strap phase, so a VSS strap would run um, the eight-slice top's first two columns  from every update pin of the top and its
               over update pins of every slice                  (``floorplan_west_x``)                       slices), and ``make check-floorplan-top4-bad``
                                                                                                             (origin 8.64 um and a moved west pin)
H2    serious  A threshold or class command to slice 4 to 7     BAD_ARGUMENT for such a read, and for such a Directed cases of the four-slice bench: reads
               reaches no slice, so no read data returns and    write with bit 24 clear, after the data      and writes to slices 4 to 7, idle and busy, each
               ``cfg_in_ready`` stays low until reset           words and before BUSY (the ``SLICES``        followed by a command that must be answered
                                                                parameter of ``cse_cfg_rx``)
===== ======== ================================================ ============================================ ================================================
