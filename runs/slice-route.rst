Slice clock tree, routing and first sign-off runs
=================================================

The ``base`` slice was taken from placement through the clock tree, global and detailed routing and GDS, and then
through two whole sign-off runs. Timing is at SS for setup and FF for hold, with 5% OCV and 10% on the SRAMs.

================= ================ =========== ===================== ============ =========== ==========
Stage             Setup WNS / TNS  Hold WNS    Global-route overflow Router DRC   Cells       Cell area
================= ================ =========== ===================== ============ =========== ==========
Placement         +41.1 / 0        -9.7 ideal  not run               not run      24,593      3,784 um2
Clock tree        +33.9 / 0        +10.0       not run               not run      27,547      4,051 um2
Global route      +16.8 / 0        +6.0        36 tracks over the    not run
                                               25% reserve, none
                                               over capacity
Routed, extracted +31.8 / 0        +8.9        none                  0            28,198      4,116 um2
Sign-off          +41.4 (SS)       +8.7 (FF)   none                  0, DRC 0
================= ================ =========== ===================== ============ =========== ==========

The tree keeps the snapshot-zone gate one cell and the pipeline gate two cells below the clock port. Skew is 12.3 ps
at SS and 12.9 ps at FF by the flow's report, 15.5 ps by the sign-off, against the slice's 30 ps share; insertion
delay is 260 to 273 ps at SS, and the clock-pin slew 34.1 ps at the typical corner against 60 ps. The tree took 510
clock buffers, and hold repair 2,894 buffers.

Detailed routing first stopped with 386 violations after five passes. The cause was the east live register file:
its pin column lies exactly on an M5 track, and the logic that drives it sits in the east channel, so its nets crossed
the macro on M5 and M6 and dropped stacked vias onto pins 0.144 um apart. A routing blockage on M5 over the memory pin
columns forces entry on M4 and took the router to no violation.

Two ideas were judged on data and dropped. Hanging the SRAM clock pins on the register tree after building it, rather
than as ordinary sinks, raised the register latency from 273 to 325 ps and the worst hold miss before repair from
-60 to -118 ps. A clock slew target of 70 ps instead of 50 ps gave more clock buffers (541), more skew (18.5 ps) and
about as many hold buffers.

The first whole sign-off run failed four checks:

.. code-block:: text

   FAIL  electrical   slew/func/SS 8 pins over; worst rst$_DFF_P_/SE 0.4277 ns (at most 0.32)
                      port_buffers 55 ports meet logic with no buffer or pad between
   FAIL  gatesim      cse_top.sv:556: Assertion failed in tb_cse.dut.snap_start_together
   FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for cse_slice-base

The scan-enable net is constant in both timing modes, so the flow's own repair saw no slew on it; the clock-tree
stage now repairs it with the case analysis lifted, and buffers the ports. The snap_start assertion of the top fired
from the random start state of gate-level simulation, before the reset had acted, and now waits for the first reset.
The surviving mutants got directed tests (see mutants.rst). The second run passed every check but ``record``, which
needs the first recorded run:

.. code-block:: text

   PASS  slack        setup_slack_func_SS_ns 0.041, hold_slack_func_FF_ns 0.0087
   PASS  clocks       clock_skew_ns 0.0155, clock_slew_ps 34.1, port_skew_ns 0.0069
   PASS  ir           ir_drop_pct 0.668 (at most 1.0)
   PASS  drc, lvs     drc_violations 0
   PASS  coverage     lines 100 %, branches 99.4 %

Whole runs from clean checkouts of commits aa290ee (with ``--record``) and 7d07e3a then gave SIGNOFF PASS, the
second with every figure within 2% of runs/signoff.csv.

Power on the workload's full-load window is 61.8 mW, of which 58.0 mW are the macros' fixed figures. Not run in
these passes: flat timing across the hierarchy and the idle-power comparison.
