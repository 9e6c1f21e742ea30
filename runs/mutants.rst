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

Survivors that cannot be seen at the ports:

- ``u_snap_ctrl.unscanned_now[61]`` stuck at 1 only adds copies of counter 61 into the shadow while ``saved[61]`` is
  clear. The scanner reads the shadow only after a real copy has set ``saved``, and no copy falls in its read cycle.
- The staging RAM enabled during reset can only write a row that is rewritten before the drain reads it.
- ``out_free`` that waits for ``drain_ready`` costs one cycle at a frame start when the merge is busy; contents and
  order do not change, because the merge's ready never depends on valid.
- The snapshot-zone gate held open (two draws: the delta unit's busy stuck at 1 in the slice, ``snapshot_active``
  stuck at 1 in the zone enable at the top) changes power only. The bench sees ports alone, so the gating is
  measured outside the mutant runs by ``make idle-power``, in whose idle window no gate passes a clock edge.
- A last-exported fetch repeated in every free cycle re-reads a row that changes only after its delta is taken.
- The export port that loads only while ``exp_ready`` is high raises ``exp_valid`` a cycle late; data and order are
  the same.
