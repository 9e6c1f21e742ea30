Top sign-off: hold into the slices, IR drop, flat timing and idle power
========================================================================

The top's first whole sign-off missed hold by 2.6 ps at FF from ``upd0_valid`` into slice 0. The flow's own reports
gave the cause: at the fast corner the slices' registers saw the clock up to 10.4 ps after the top's registers, from
whose mean the update ports' budget counts, and the only delay between port and slice pin is the strip buffer. The
slice now times its update inputs with a minimum input delay of -20 ps, so it keeps that much hold inside itself and
its view asks the top for less. The slice was routed and signed off again with it, and the top was rebuilt against
the new views.

================================= ============ ============ ============= ============ ======================
Run                               Setup (ps)   Hold (ps)    IR drop       Skew, clk    Failed checks
                                  SS           FF           VDD / VSS     top, SS
================================= ============ ============ ============= ============ ======================
Slice, -20 ps on update inputs    +24.9        +8.8         0.67%         15.2 ps      none (SIGNOFF PASS)
Top, 10 um M7 pitch               +18.1        +5.7         2.19 / 2.18%  43.1 ps      ir
Top, 5 um M7 pitch                +17.6        +4.1         1.14 / 1.13%  28.0 ps      none in slack, power,
                                                                                       ir (partial run)
================================= ============ ============ ============= ============ ======================

Setup, hold and IR drop are the sign-off command's figures, and the skew among the top's own registers is the flow's
report. In the top's second whole run every check passed but ``ir``, and the rows of signoff/pending for slack,
gate-level bench and crossings, which the run found passing, were removed:

.. code-block:: text

   PASS  slack        36 of 37 items passed (the 37th: a pending row with nothing left to fail)
   PASS  drc          3 of 3 items passed; the deck ran on 295 of the die's 1474 windows
   FAIL  ir           drop/VDD: 2.1897 % (at most 2), 15.3 mV at u_slice1 (251.64, 166.677)
                      drop/VSS: 2.1817 % (at most 2), 15.3 mV at u_slice0 (87.48, 166.293)

The drop was largest at the slices' centres. The top's analysis takes each slice's current in at its M6 supply pins,
which run east to west every 4.32 um, and the current walks along them to the nearest M7 strap of its supply. With
the straps of each supply 10 um apart the walk reached 5 um and the worst M6 segments carried 4.1 mA. The straps are
now 5 um apart. The top still routes with no violation, global routing sees 5 tracks of overflow after repair against
2 before, and the extracted setup slack in the flow fell from +22.4 to +8.6 ps while the sign-off's moved only from +18.1 to +17.6
ps. The plan's first model of the chip grid, feed points every 20 um, was never built; the straps themselves are the
top's supply pins.

Flat timing
-----------

``make flat-timing`` links the top's routed netlist with eight copies of the routed slice and each copy's parasitics,
one corner a session. On the 5 um build:

========================== ============= ============= =========
Figure                     SS            FF            Limit
========================== ============= ============= =========
Worst slack, whole design  setup +21.3   hold +4.4     0
Update ports to slices     setup +22.6   hold +18.2    0
Top to slice               setup +137.4  hold +45.2    0
Slice to top               setup +47.2   hold +36.0    0
Skew, ``clk``, flat        33.6 ps       43.9 ps       100 ps
Skew, ``clk_export``       9.6 ps        13.7 ps       80 ps
========================== ============= ============= =========

The hold miss into the slices is 18.2 ps clear flat. Each corner takes about 25 s and 1.5 GB. Shift mode and the
typical corner are not timed flat.

Idle power
----------

``make idle-power`` runs the workload test on the routed netlists of the top and all eight slices (72 s, 3.8 GB)
and sums power at the typical corner in its two windows, 256 to 3,329 ns at full load and 3,380 to 6,380 ns idle:

=============== ================== ============== ========
Level           Full load, cells   Idle, cells    Ratio
=============== ================== ============== ========
One slice       3.77 to 3.88 mW    0.379 mW       9.8 to 10.0%
Top             3.264 mW           1.363 mW       41.8%
Whole design    33.869 mW          4.394 mW       12.97%
=============== ================== ============== ========

The whole design meets the limit of 15%. No clock gate of a slice or of the top passes a clock edge in the idle
window, and 3.72 of the 4.39 mW is the clock trees, 1.36 mW of it the top's ungated tree. The activity comes from a
zero-delay run, so glitch power is left out, and the clock nets' activity is propagated from the clock definitions
rather than read from the dump.

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit c44b704 rebuilt both levels, ran both whole
sign-offs and then the netlist checks, flat timing and idle power on the final netlists, in 73 minutes:

.. code-block:: text

   SIGNOFF PASS cse_slice-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cse_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS vt mix: SLVT 1819 of 38143 cells (4.8%, at most 32%)                       (top)
   PASS gated flops: 7411 of 7662 flops behind 85 clock gates (96.7%, at least 85%) (top)
   scan-shift-top: passed in 4 s
   reset-x-chip: passed in 2 s
   PASS clk flat skew: 33.6 ps over 51530 registers (limit 100 ps)                (SS)
   PASS idle ratio: design: standard-cell power 4.394 mW idle against 33.869 mW at full load, 12.97% (at most 15%)

Its figures are in runs/signoff.csv, which later runs are held to within 2%. Each check's bad input failed as it
must. The sign-off's DRC deck samples windows of the layout: 36 of the slice's 144 and 295 of the top's 1,474 in this
run. Three more draws of the slice (``--only drc --seed 2``, 3 and 4) and one more of the top (``--seed 2``) passed too,
so 144 of the slice's window draws and 590 of the top's have been judged, with repeats possible between draws.

The ``varlen`` revision
-----------------------

The ``varlen`` slice was taken through the same flow and stopped at the clock tree, on the flow's own check of the
root gates:

.. code-block:: text

   u_zone_gate.u_icg: 1 tree cells from the clock port (clkbuf_0_clk)
   u_pipe_gate.u_icg: 3 tree cells from the clock port (clkbuf_leaf_0_clk, clkbuf_2_2__f_clk, clkbuf_0_clk)
   Error: cts: u_pipe_gate.u_icg hangs 3 cells below the clock port, more than 2

The tree builder gave the ``varlen`` slice's tree one more level above the update-pipeline gate than the ``base``
slice's, whose gate sits two cells down. The check stands, because the idle target counts on the gates staying near
the root. Placing both gates beside the clock pin before the tree would also move them in ``base`` and take it
through sign-off again, so ``varlen`` is left unrouted and listed in signoff/pending.
