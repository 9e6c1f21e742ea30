Mutants
=======

The first mutant runs of the sign-off missed the bar at both levels. Each survivor was read against the
specification: where it could change anything at the top's ports, the testbench got a directed check that fails on
it, and where it could not, the reason is kept below.

============ ======================= ======================= ===========================================
Level        All modules, before     All modules, after      Control logic, before and after
============ ======================= ======================= ===========================================
Slice        25 of 30 (bar 26)       26 of 30                17 of 20, then 20 of 20
Top          23 of 30 (bar 26)       28 of 30                17 of 20, then 19 of 20
============ ======================= ======================= ===========================================

The new ``+test=registers`` run writes and reads back every threshold and class of every slice, exports all 2,048
counters so that every class field is checked, and checks the reset values after a core reset one edge long. Every
run now checks that each slice takes exactly 256 scan slots before the done status. The back-pressure run stages the
worst case of seven full frames plus a frame that closes on a split record with the stream stopped.

A later pass answered the survivors again, with the same draws of both levels for ``base``:

============ ======================= ===========================================
Level        All modules             Control logic
============ ======================= ===========================================
Slice        25 of 30 (bar 26)       20 of 20
Top          29 of 30                19 of 20
============ ======================= ===========================================

The export port that loads only while ``exp_ready`` is high is now caught by ``+test=merge``, which stops the stream
for 64 export cycles after each done status. The interface now states that a due beat waits at the port, so the
mutant's late ``exp_valid`` fails the check at the first edge with ``exp_ready`` high::

  BENCH FAIL at 1786.870 ns: exp_valid low as exp_ready returns after 63 edges, with 2 staged frames

The slice fell under its bar because of a new survivor: the staging RAM enabled in every cycle. The drain now holds
each row in a register from the cycle after its read, so extra reads no longer reach a beat. ``+test=merge`` caught
this draw before that change, and the earlier bench passes on it too.

The slice's own bench, tests/slice/slice_drain_tb.sv, then took the slice back over its bar. It drives ``cse_slice``
alone and holds ``drain_ready`` low through a snapshot, so the ``out_free`` that waits for ``drain_ready`` fails it:

  BENCH FAIL at cycle 1493: first full frame not offered before snap_done with drain_ready low

In the clean-checkout sign-off of commit 1d7aebc both revisions' slices caught 26 of 30 (20 of 20 in control logic),
and the tops 29 of 30 (19 and 17 of 20). The sign-off counts the slice's own bench for the mutant check but not at a
release, where the top bench alone catches 25 of 30 of the slice's draw.

Survivors that cannot be seen at the ports:

- ``u_snap_ctrl.unscanned_now[61]`` stuck at 1 only adds copies of counter 61 into the shadow while ``saved[61]`` is
  clear. The scanner reads the shadow only after a real copy has set ``saved``, and no copy falls in its read cycle.
- The staging RAM enabled during reset can only write a row that is rewritten before the drain reads it.
- ``out_free`` that waits for ``drain_ready`` costs one cycle at a frame start when the merge is busy; contents and
  order do not change, because the merge's ready never depends on valid. In all twelve runs it moves one header,
  two export cycles later, in ``+test=backpressure`` (one slice loaded, stream open during its scan). The design
  itself leaves idle export cycles between frames while a scan runs or its last frame is still on its way, so no
  exact header cycle is stated at the top's ports. The slice's own bench catches it at the slice's drain port.
- The snapshot-zone gate held open (two draws: the delta unit's busy stuck at 1 in the slice, ``snapshot_active``
  stuck at 1 in the zone enable at the top) changes power only. The bench may not reach inside the design, so the
  gating is measured outside the mutant runs by ``make idle-power``, in whose idle window no gate passes a clock
  edge. A copy of the bench that reads the enables of ``u_zone_gate`` and ``u_pipe_gate`` of every slice fails both
  draws in the idle window of ``+test=workload`` and passes the RTL.
- A last-exported fetch repeated in every free cycle re-reads a row that changes only after its delta is taken.

The slice's own bench
---------------------

The slice now has a testbench of its own, tb/tb_slice.sv, which is the design bench of both slice configurations, so
a release counts it alone. It drives ``cse_slice`` through its update, configuration, snapshot and drain ports and
checks every drained record and every read-back against the reference model, with back-pressure on ``drain_ready``
from a random sink, a sink that waits for valid, a sink held low through a whole snapshot, long stalls and a sink
that holds the last beat of a frame. Its eleven runs take under 2 s. Two room-accounting mutants of the staging
buffer needed new checks. The drain run holds the last beat of a one-record frame, so no row is read ahead, and then
stages seven full frames and two records behind it. Every run also checks that the scan waits only once staging holds
seven frames or 112 records. Both checks need rules that the interface now states: ``upd_ready`` rises two cycles
after ``sweep_busy`` falls, and the unused address bits of a register address are zero. With the same draws, in
development runs of the sign-off's function checks and of whole release sign-offs:

========= ============ ============ ============== ================
Revision  Run          All modules  Control logic  Lines, branches
========= ============ ============ ============== ================
base      release      26 of 30     20 of 20       100%, 100%
base      sign-off     26 of 30     20 of 20       100%, 100%
varlen    release      26 of 30     20 of 20       100%, 100%
varlen    sign-off     26 of 30     20 of 20       100%, 100%
========= ============ ============ ============== ================

The ``out_free`` that waits for ``drain_ready`` is caught by the design bench itself. The survivors are
``unscanned_now[61]`` stuck at 1, the staging RAM's enable stuck at 1 and its enable during reset (explained above),
plus one more in each revision. In ``base`` it is the delta unit's busy stuck at 1, which holds the snapshot-zone gate
open and changes power only. In ``varlen`` it is the staging room counter reset to 72 instead of 64. Its eight extra
rows are used only when seven full frames need more than 63 rows, that is with variable records of 17 bytes or more
and byte deltas of at least 2\ :sup:`56`. No run comes near that, so otherwise the mutant only keeps the zone gate
open. In ``base`` the drain run catches it::

  BENCH FAIL at 4906.200 ns: payload beat 0 of slice 0 snapshot 2, 16 records from counter 142 is 0x00000179000000000000000000000000, expected 0x8e0100000000014dcf33000000000000

In release 1.0 (commit 5141db6, runs/release-1.0.rst) ``signoff run --release`` gave **SIGNOFF PASS** for both slice
configurations, with the same scores: 26 of 30 (86.7%, bar 85%) and 20 of 20 in control logic, lines and branches
100%, each by the slice's own bench alone. The survivors were the four named above in each revision.

The slice's snapshot figure now comes from this bench and counts from ``snap_start`` to ``snap_done`` at the slice
(1,031 cycles). The 1,037 cycles of the top's bench count from the command to the done status.

The four-slice top
------------------

``cse_top4`` is judged with the same bench under ``CSE_SLICES=4`` and against the same bars. Its draw differs from the
eight-slice top's, because the instance names do. The first mutant run of ``cse_top4-base`` caught 27 of 30 (19 of 20
in control logic). Three survivors were read against the RTL:

- ``delta_bytes[27]`` stuck at 1 at the byte comparator of slice 2 (class 4 in the netlist). The random draw of
  ``+test=threshold`` had given that class a threshold of all ones, which no delta with bit 27 forced on reaches. The
  four-slice threshold run now sets a byte threshold of 2\ :sup:`27` for every class of every slice and brings one
  counter of each class to 2\ :sup:`27` - 1 and one to 2\ :sup:`27`. It fails on the mutant::

    BENCH FAIL at 10522.870 ns: frame of slice 2 snapshot 8, 16 records from counter 209: payload beat 1 0x2204..., expected 0xd100..., first difference in record 0 (counter 209 class 0 bytes 0x8000000 packets 0x0)

- ``packer_busy`` stuck at 0 in the zone gate's busy term. ``packer_busy`` is high only from the first record of a
  scan to the flush in the cycle after the last, and ``snapshot_active`` holds the zone gate open through all of those
  cycles, since it clears only at the edge after ``snap_done``. The gate's enable is the same in every cycle, so no
  register or port can change.
- ``fetch_pending`` inverted in the delta unit, at its register (line 59) and at the fetch request (line 56, the
  control draw). Both repeat the last-exported fetch in free cycles, which re-reads a row that changes only after its
  delta is taken, as for the eight-slice top above. The register form also holds the zone gate open, which changes
  power only.

With the new case the development run caught 28 of 30 (19 of 20), lines 100% and branches 99.7%.

The recording run of ``cse_top4-varlen`` drew two more control survivors, both in slices that the four-slice runs
did not read back:

- The class map's group compare of group 22 stuck at 1 in slice 2, so every class write in that slice also lands in
  counters 176 to 183. ``+test=registers`` writes every class in index order but read back one drawn slice, and
  variable records carry no class. The four-slice registers run now reads back every slice's map and fails::

    BENCH FAIL at 14014.861 ns: response 0x40000007, expected 0x4000000b

- Staging's ``row_ready`` reset to 1 in slice 3. It shows only when the first frame after a reset closes on a record
  that spills into a second row while the packer holds the write slot, and the two variable records of the run
  shared one row. The four-slice registers run now gives every slice four more passing counters whose records spill,
  and fails::

    BENCH FAIL at 1196.870 ns: frame of slice 3 has CRC 0x00000000, computed 0xb69465dd

Both were shown by hand on copies of the RTL with the mutant in the named slice alone. Every eight-slice run's log is
byte-identical with and without the new cases.

After the staging repair
------------------------

The staging repair (runs/staging.rst) changed the RTL, so every configuration drew new mutants. Runs of the
sign-off's ``lock``, ``design``, ``bench`` and ``mutants`` checks on commit 81368d4 gave the first column, and the
same runs with the new tests the second:

======================== ======================== ======================== ====================================
Configuration            Before the new tests     With them                Survivors left
======================== ======================== ======================== ====================================
``cse_slice-base``       27 of 30, 20 of 20       27 of 30, 20 of 20       ``unscanned_now[61]``, the staging
                                                                           RAM's enable stuck at 1 and during
                                                                           reset
``cse_slice-varlen``     25 of 30, 20 of 20       26 of 30, 20 of 20       the same three, and the descriptor's
                                                                           beat count bit 4 stuck at 0
``cse_top-base``         27 of 30, 18 of 20       28 of 30, 18 of 20       see below
``cse_top-varlen``       26 of 30, 17 of 20       28 of 30, 18 of 20       see below
``cse_top4-base``        25 of 30, 19 of 20       25 of 30, 19 of 20       see below
``cse_top4-varlen``      24 of 30, 19 of 20       25 of 30, 19 of 20       see below
======================== ======================== ======================== ====================================

The 1.2 GHz configurations draw as the 1.125 GHz ones of their level and revision. New tests:

- A done status let out before a slice finished its scan (the transmitter's ``snap_done`` of slice 6 stuck at 1 in
  ``cse_top-varlen``, a slice's ``snap_done`` stuck at 1, slice 3's in ``cse_top4-varlen``). With a descriptor a row,
  256 short variable records fit in a slice's 64 rows, so the back-pressure step that loads one slice at a time no
  longer makes that slice wait. A new last step loads every counter for 8- and 9-byte variable records (80 rows a
  slice), stops the stream, and lets one slice at a time pass every counter. The loaded slice must still be scanning
  when every other slice has taken its 256 slots. A copy of the RTL with the mutant fails::

    BENCH FAIL at 53835.445 ns: done status after 212 scan slots of slice 6, expected 256

- ``delta_bytes[27]`` stuck at 1 (``cse_top-base``) and staging's ``row_ready`` reset to 1 (``cse_top-varlen``) are
  caught by the four-slice cases above, which now run at eight slices too, with the read-back of every slice's class
  map.
- The staging room counter reset to 72 instead of 64 (``cse_slice-varlen``) now overruns the 64 rows, since the rows
  alone stop the scan. The slice's extra bench, tests/slice/slice_drain_tb.sv, loads enough records for 77 rows with
  ``drain_ready`` held low and fails on the mutant::

    BENCH FAIL at cycle 5220: record 5/8263612/49, expected 5/967577/187

Survivors that cannot be seen at the ports, beside those named earlier:

- The descriptor's beat count bit 4 stuck at 0 (``cse_slice-varlen``) shortens a variable frame of 16 beats or more,
  which needs more than 240 bytes of records in one frame. A byte field takes at most 8 bytes, so such a frame needs a
  packet delta of 2\ :sup:`40` or a byte delta of 2\ :sup:`56`, about 4.3e9 updates of one counter. No short run
  reaches it.
- The eight-slice tops keep the unused first address of a busy WRITE_THRESHOLD (bit 5 set where no access is made),
  ``snapshot_active`` stuck at 1 in the zone gate (power only), ``fetch_pending`` inverted at the fetch request, and
  the enable of descriptor entry 24 held on while the write pointer stands on it: the entry then takes the values of
  every cycle until the frame closes, and holds those of the closing cycle, as it does without the mutant.
- The four-slice tops keep five survivors, none of which a port can see: ``fetch_pending`` inverted at its register,
  the unused first address of a busy WRITE_THRESHOLD, the broadcast's copy of slice 3's ``sweep_busy`` stuck at 0
  (every slice sweeps in the same cycles after the same reset), the shadow bank's address bit 1 inverted (a
  single-port macro whose reads and writes are permuted alike), and ``packer_busy`` stuck at 0 in the zone gate's
  term. Their score stays at 25 of 30 against the bar of 26, in both revisions, and signoff/pending lists the miss.
  The mutant check could not try any survivor for equivalence, because its prover cannot read the macros' models
  (``$mem_v2``).

At commit 81368d4 the locked design bench of the slice caught 25 of the varlen slice's 30 alone, and a release counts
it alone, so the varlen slices of both grades would have missed the mutant bar under ``--release``. The base slices'
design bench caught 27. The next section gives the figures of the bench that replaced it.

The rows rule in the slice's design bench
-----------------------------------------

The slice's design bench, tb/tb_slice.sv, is a locked file. At commit 4c93b60 it was replaced by the locked copy
whose staging checks follow the rows rule of the interface's Snapshots section:

- A scan may wait only when the rows that earlier frames and the records already committed take (each frame from a
  new row, ceil(b / 256) rows for b bits of records), plus 4 rows for counters in flight, come to more than 64. A
  frame counts as held until its last beat. The check it replaces let a scan wait once staging held seven frames or
  112 records, which the old staging passed.
- From an empty staging with the drain stopped, the scan takes at least 113 slots before it waits.
- The ``drain`` run gains a step: every counter gets two updates of 0xFFFFFF bytes and 0xFF packets, and the first
  counter of each sixteen 257, so the 256 records take at least 80 rows in ``varlen`` and 144 in ``base``. The drain
  is held low for 1,600 cycles, the scan must have waited, and every record is checked as it leaves.

The sign-off's ``lock``, ``design``, ``bench``, ``gatesim``, ``coverage`` and ``mutants`` checks were run on commit
4c93b60 for every slice configuration (``signoff run signoff/cse_slice.toml -D revision=REV -j 3 --only
lock,design,bench,gatesim,coverage,mutants``, and ``signoff/cse_slice_1200.toml`` for the 1.2 GHz grade), on the
layouts of commit 8e215af, whose RTL, constraints and flow are those of 4c93b60. Every check passed:

========================== ============ ============ ==================== ============ =====================
Configuration              All modules  Control      All modules, design  Lines,       Gate-level runs
                                        logic        bench alone          branches
========================== ============ ============ ==================== ============ =====================
``cse_slice-base``         27 of 30     20 of 20     27 of 30 (90.0%)     100%, 100%   22 of 22
``cse_slice-varlen``       26 of 30     20 of 20     26 of 30 (86.7%)     100%, 100%   22 of 22
``cse_slice_1200-base``    27 of 30     20 of 20     27 of 30 (90.0%)     100%, 100%   22 of 22
``cse_slice_1200-varlen``  26 of 30     20 of 20     26 of 30 (86.7%)     100%, 100%   22 of 22
========================== ============ ============ ==================== ============ =====================

The design bench's column is the figure that the mutant check notes for the design's own bench. A run of
``cse_slice-varlen`` with the extra bench taken out of a scratch copy of the configuration gave the same 26 of 30
(``lock``, ``design``, ``bench`` and ``mutants`` only). The staging room counter reset to 72 instead of 64 is now
caught by the design bench's ``drain`` run, where before only the slice's extra bench caught it. The survivors are
those of the previous section: ``unscanned_now[61]`` stuck at 1, the staging RAM's enable stuck at 1 and during reset,
and in ``varlen`` the descriptor's beat count bit 4 stuck at 0. The bench's figures (``bench_snapshot_cycles`` of
1,031, the load windows and the accept rates) equal those that runs/signoff.csv holds for each configuration.

With 26 of 30 by the design bench alone, the slices of both grades and revisions now meet the mutant bar that a
release counts. The four-slice tops keep 25 of 30 against 26 on their own bench, so they still miss it. No run used
``--release``, which runs every check and was not run on this commit.
