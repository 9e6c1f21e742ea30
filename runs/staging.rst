Staging frame descriptors
=========================

A slice's scan stopped once seven frames waited in its staging, however few rows they held. Staging kept a
descriptor for each closed frame in a store of eight entries and raised ``stage_room`` only while two entries were
free, so the frame count, not the 64 rows, decided when the scan waited. With the export stream stopped and one
passing counter a slice, each snapshot added a one-record frame, and the tenth snapshot never finished.

Cause and fix
-------------

The plan's rule is that a slot starts only when staging has room for every record in flight plus the new one. The
room counter followed that rule, but the descriptor test in the same register ended the slot schedule at seven
frames. Commit b606916 gives the store one entry for each row (64 entries of 26 bits, each behind its own clock gate)
and takes a descriptor out when the drain loads its header beat, since the frame's beat and row counts then live in
``beats_left`` and ``rows_left``. A frame that waits for the drain holds at least one row, so the store cannot fill
before the rows do, and ``stage_room`` now follows the rows alone. The RTL assertion against a full store stays.

Tests
-----

The ``backpressure`` run of tb/tb_cse.sv gained three cases, each snapshot held to 1,040 cycles. They were run on the
old staging and on the new one, in both revisions, at eight and four slices (cycles from the SNAPSHOT word to the
done status):

================================================= ======================= =======================
Case                                              Old staging             New staging
================================================= ======================= =======================
Twelve snapshots of one record a slice, stream    1,037 for snapshots 0   1,037 for all twelve
stopped                                           to 8 (0 to 9 in
                                                  ``cse_top4-varlen``),
                                                  then no done status
                                                  within 5,000 cycles
Four records a slice behind 100 staged ones,      14,470 / 5,420 (eight   1,037
export ready in 5% of cycles                      slices, ``base`` /
                                                  ``varlen``); 3,189 /
                                                  1,370 (four slices)
Empty snapshot behind six full frames and a       no done status within   1,037
one-record frame, stream stopped                  5,000 cycles
================================================= ======================= =======================

Every other step's output was unchanged by the new cases. The old staging fails the ``base`` run at eight slices with::

  BENCH FAIL at 42982.309 ns: no done status after 5000 cycles
  BENCH FAIL at 58643.077 ns: snapshot took 14470 cycles with staging room to spare, over 1040
  BENCH FAIL at 64889.269 ns: no done status after 5000 cycles

The slice's own design bench (tb/tb_slice.sv) is a locked file. At commit 8e215af its stopped-scan check still
accepted a wait once seven frames were held, which is looser than the rows rule, so it passed the new staging but
would not catch the old fault. Commit 4c93b60 takes the locked copy whose checks follow the rows rule and whose
``drain`` run overfills staging with long records; every slice configuration passes it (runs/mutants.rst, section
"The rows rule in the slice's design bench").

Cost
----

The store is 1,664 flops and 64 clock gates a slice, against 208 flops before. Synthesis of both grades, commit
8b1afa1 against release 1.3 (8fbbf52):

==================== ======================= ======================= =======================
Slice                Cells                   Flops                   Area (um2)
==================== ======================= ======================= =======================
1.125 GHz ``base``   21,252 to 23,180        5,761 to 7,226          8,658.8 to 9,179.5
1.125 GHz ``varlen`` 22,644 to 24,954        5,973 to 7,438          8,844.9 to 9,400.0
1.2 GHz ``base``     21,390 to 23,145        5,761 to 7,226          8,669.1 to 9,174.3
1.2 GHz ``varlen``   22,744 to 24,947        5,973 to 7,438          8,852.9 to 9,404.3
==================== ======================= ======================= =======================

The outline is held at 13,800 um2, a sign-off limit on which the top's floorplans and pins rest, so the placed
slice's utilization rises from 52.5% to 60.7% in ``base`` and from 55.4% to 63.8% in ``varlen``, against the
specification's 50% and 54% within 4 points. The floorplan check keeps that item open. A store in staging's own rows
would cost no flops, but with a descriptor row in front of each frame 100 records and four more no longer fit in
``base`` (64 rows), so the second case above would still wait; the flops were kept.

Layouts
-------

The layouts of every level come from the same scripts and settings, apart from the 1.2 GHz slices. Their first
layouts closed at SS with 15.1 ps (``base``) and 13.6 ps (``varlen``) of setup slack, but their timing views gave
the top a minimum period of 838.5 and 840.1 ps for the clock pin, and both 1.2 GHz tops failed their sign-off's
``slack`` check on it::

  fail min_period/func/SS: -0.005164 ns (at least 0), u_slice0/clk; 8 of 8 endpoints miss, by 0.04131 ns in all

On release 1.2's slice the view's minimum period was exactly the clock period less the worst setup slack (823.1 ps
for 10.2 ps). On the slice with the descriptor store it lies about 21 ps higher. Views written with the update port's
cells taken out of timing gave 832.0 ps instead of 838.5 ps, so paths through the update port set the highest value,
but which check the view counts there was not found. The grade now repairs setup to 30 ps at the clock tree and 25 ps at global routing
and keeps 30 ps through recovery (flow/cse_slice_1200.cfg.tcl, commit 8e215af):

==================== ============================ ============================
1.2 GHz slice        Worst setup at SS, view's    Worst setup at SS, view's
                     minimum period, before       minimum period, after
==================== ============================ ============================
``base``             15.1 ps, 838.5 ps            31.6 ps, 820.5 ps
``varlen``           13.6 ps, 840.1 ps            30.6 ps, 821.9 ps
==================== ============================ ============================

Raising only the recovery margin to 30 ps brought ``base`` to 825.9 ps and left ``varlen`` at 840.1 ps, whose routed
slack was already 13 ps.

Sign-off
--------

Each grade and revision was built and signed off once from commit 8e215af in a clean checkout (``git clone``) with an
empty build folder, with ``make -j1 signoff-GRADE-REVISION SIGNOFF_RECORD=--record``, four checkouts side by side.
The runs wrote their figures to runs/signoff.csv, so their record check had nothing to compare. Their verdicts:

.. code-block:: text

   SIGNOFF PASS cse_slice_1200-base: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS cse_top_1200-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cse_slice_1200-varlen: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS cse_top_1200-varlen: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cse_slice-base: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS cse_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cse_slice-varlen: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS cse_top-varlen: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cse_top4-base (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cse_top4-varlen (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The first run of ``cse_top_1200-base`` was stopped by the machine running out of memory, with four sign-offs and the
project's checks side by side, and was run again alone in the same checkout (``signoff run
signoff/cse_top_1200.toml -D revision=base -j 7 --record``). From then on at most two top sign-offs ran at once.
Every project check passed in each checkout, each damaged input failing as it must, and the slice's floorplan check
kept its utilization item open. Outlines and pins compared equal between the revisions of each grade and of the
four-slice top, and between the grades (``make compare-pins``, ``compare-pins-grades`` and ``compare-pins-bad`` on the
four checkouts' layouts).

Runs that did not count: the first recording runs of commit 8a481a1 stopped after the 1.2 GHz tops failed on the
minimum period, before any 1.125 GHz run, and an earlier start was stopped because ``--record`` cannot be combined
with ``--release``.

========================================== ================================== ==================================
Figure                                     Release 1.3 (``base``, ``varlen``)  8e215af (``base``, ``varlen``)
========================================== ================================== ==================================
1.125 GHz slice, setup at SS, hold at FF   +28.3, +26.4 ps; +10.6, +8.5 ps    +24.0, +24.8 ps; +10.1, +10.3 ps
1.125 GHz top, setup at SS, hold at FF     +48.0, +19.2 ps; +8.1, +7.9 ps     +20.2, +21.9 ps; +6.1, +5.5 ps
1.2 GHz slice, setup at SS, hold at FF     +18.6, +24.4 ps; +10.3, +9.4 ps    +42.3, +39.0 ps; +11.1, +7.2 ps
1.2 GHz top, setup at SS, hold at FF       +11.5, +30.9 ps; +9.1, +7.0 ps     +19.2, +7.4 ps; +5.7, +6.5 ps
Slice utilization placed, 1.125 GHz        52.5%, 55.4%                       60.7%, 63.8%
Idle ratio, 1.125 GHz and 1.2 GHz tops     12.54%, 11.78%; 12.41%, 12.01%     13.48%, 13.57%; 11.23%, 11.76%
Snapshot, command to done status           1,037                              1,037
========================================== ================================== ==================================

The release 1.3 figures of the 1.125 GHz top are those of the ECO'd top. The global routes of the slices overflow
after repair by 73 and 534 tracks at 1.125 GHz and by 914 and 775 at 1.2 GHz, where the repair margins add buffers;
detailed routing ends with no violation in every slice, and the sign-off's DRC is clean.
