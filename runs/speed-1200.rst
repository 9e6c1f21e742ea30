1.2 GHz grade on release 1.1's layouts
======================================

Release 1.1 closes the core clock at 888.89 ps (1.125 GHz), and the 1.2 GHz grade asks for 833.33 ps, 55.56 ps less.
Here the routed layouts of release 1.1 (``cse_slice-REV`` and ``cse_top-REV-eco1`` of a clean build of 459d0cf) are
timed, unchanged, against constraints/cse_slice_1200.*.sdc and constraints/cse_top_1200.*.sdc, which change only the
period and the budgets that follow from it (doc/plan.rst, section "1.2 GHz grade"). No layout stage ran again. No
slice has been written at 833.33 ps yet, so the tops are timed with the 1.125 GHz slices' Liberty views.

The step
--------

=== ====================================================== ============================================================
#   Run, each revision                                     Result
=== ====================================================== ============================================================
1   Sign-off of ``cse_slice_1200-REV`` and                 ``slack`` failed at all four, ``sdc`` passed, and no other
    ``cse_top_1200-REV``, ``slack`` and ``sdc`` only       check was run
2   ``make flat-timing GRADE=1200 REVISION=REV             Setup failed at the slow corner, hold passed at the fast
    RUN_ROOT=RUN CHECK_TOP=cse_top_1200-REV                corner; about 10 s a corner
    CHECK_DIR=RUN/checks-REV FLAT_MODES=func
    FLAT_CORNERS="slow fast" THREADS=4``
3   scripts/speed_endpoints.tcl, slow corner, with         One line and one full path for each setup endpoint at or
    ``flat_env`` of scripts/flat.mk and SPEED_SLACK_MAX=20 below +20 ps; the failing ones sum to the flat check's TNS
4   ``scripts/speed_sort.py --slice                        The tables and report lines below
    RUN/so/cse_slice_1200-REV --top
    RUN/so/cse_top_1200-REV --flat RUN/checks-REV/flat``
=== ====================================================== ============================================================

In ``RUN``, ``cse_slice_1200-REV`` and ``cse_top_1200-REV`` link to the release build's slice and ECO'd top, and
``RUN/so`` holds the sign-off's run folders.

Slack at both periods
~~~~~~~~~~~~~~~~~~~~~

The 888.89 ps figures are release 1.1's (runs/release-1.1.rst). Setup is at SS and hold at FF, in ps.

=================================== ================== ================== ================================
Check                               888.89 ps          833.33 ps          Failing setup endpoints at
                                    base / varlen      base / varlen      833.33 ps, base / varlen
=================================== ================== ================== ================================
Slice setup, sign-off               +28.3 / +26.4      -27.2 / -29.2      161 of 12,480 / 50 of 12,904
Slice hold, sign-off                +10.6 / +8.5       +10.6 / +8.5       \-
Top setup, sign-off                 +48.0 / +19.2      +18.0 / -36.4      0 / 14 of 16,098
Top hold, sign-off                  +8.1 / +7.9        +8.1 / +7.9        \-
Top ``min_period`` on u_slice*/clk  passed             -40.5 / -41.1      8 of 8 slice pins, both
Flat setup                          +15.1 / +15.2      -40.5 / -40.4      2,072 / 700
Flat hold                           +8.1 / +8.7        +8.1 / +8.7        \-
=================================== ================== ================== ================================

Total negative slack is -1,441.8 / -664.8 ps at the slice, 0 / -251.4 ps at the top and -32,743.6 / -11,764.4 ps
flat. The worst slack of the slices, of the varlen top and of the flat runs moves by the full 55.6 ps of the step.
The base top moves by 30.0 ps only, and its worst path at 833.33 ps is u_framer's CRC (+18.0 ps). Hold and the flat
skews (46.8 / 51.3 ps at SS) do not depend on the period and are as released.

Failing endpoints by unit and cause
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each failing endpoint takes the first cause that holds: port budget (the path starts or ends at a port), memory
access (at an SRAM pin), clock arrival (launch clock later than capture clock by at least the miss, both taken midway
between early and late), wire (at least a fifth of the data path delay), then logic depth. Ports and macros fix part
of a path from outside its logic, and a path that equal clock arrivals would close is not charged to its logic. A
sign-off path takes its cell and wire delay from the flat path between the same pins. The flat counts hold each slice
endpoint eight times (259 distinct in base, 85 in varlen).

============== ============= ============= ============ ============ ============
Cause          Slice base    Slice varlen  Top varlen   Flat base    Flat varlen
============== ============= ============= ============ ============ ============
Port budget    1             1             0            0            0
Memory access  4             5             0            56           48
Clock arrival  79            2             1            384          114
Wire           0             0             0            0            0
Logic depth    77            42            13           1,632        538
Total          161           50            14           2,072        700
============== ============= ============= ============ ============ ============

========================= ============= ============= ============ ============ ============
Unit                      Slice base    Slice varlen  Top varlen   Flat base    Flat varlen
========================= ============= ============= ============ ============ ============
u_record_path             145           32            \-           1,872        448
u_update_pipe             15            17            \-           160          224
u_scanner                 1             1             \-           40           8
u_snap_bcast              \-            \-            8            0            12
g_merge[*].u_merge_node   \-            \-            6            0            8
========================= ============= ============= ============ ============ ============

Within u_record_path the base slice misses in u_packer (66), u_threshold (38) and u_cfg (20), and varlen in u_cfg
(12) and u_staging (9). The failing paths run 7 to 25 stages, with at most 6.9% wire in base and 12.6% in varlen.

Worst paths
~~~~~~~~~~~

The slice's worst base path is 12 stages, 807.0 ps of cells and 13.5 ps of wire (sign-off report, ns):

.. code-block:: text

   Startpoint: u_snap_ctrl.freeze_pending$_SDFF_PP0_
   Endpoint: u_update_pipe.add_copy$_SDFF_PP0_
                     0.0368    0.0010    0.3006 ^ u_snap_ctrl.freeze_pending$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0362    0.0015    1.1005 ^ u_update_pipe.add_copy$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                        -0.0272   slack (VIOLATED)

The varlen slice's worst path ends at the staging memory's write data, 17 stages:

.. code-block:: text

   Startpoint: u_record_path.u_threshold.record_pass$_SDFFE_PP0P_
   Endpoint: u_record_path.u_staging.u_staging.u_macro
                     0.0372    0.0031    1.0771 ^ u_record_path.u_staging.u_staging.u_macro/clk (fakeram7_64x256)
                              -0.0500    1.0225   library setup time
                                        -0.0292   slack (VIOLATED)

The varlen top's worst path crosses the spine in u_snap_bcast, 12 stages with 51.8 ps of wire. Its one clock-arrival
endpoint, 0.8 ps better, is a column clock gate whose clock arrives 77 ps before the launch register's.

.. code-block:: text

   Startpoint: u_snap_bcast.west_addr_q[8]$_SDFF_PP0_
   Endpoint: u_snap_bcast.g_column[3].addr_q[8]$_DFF_P_
                                        -0.0364   slack (VIOLATED)

Flat, the worst base path is u_cfg's configuration read, 12 stages, 808.9 ps of cells and 26.8 ps of wire (ps):

.. code-block:: text

   Startpoint: u_slice5/u_record_path.u_cfg.access_addr[3]$_SDFF_PP0_
   Endpoint: u_slice5/u_record_path.u_cfg.cfg_rdata[3]$_SDFF_PP0_
    682.362  682.362   clock network delay (propagated)
    587.413 1420.743   clock network delay (propagated)
             -40.500   slack (VIOLATED)

Other failing items
~~~~~~~~~~~~~~~~~~~

The top's ``min_period`` fails on every ``u_slice*/clk`` because the 1.125 GHz slice views declare a minimum period
of 873.8 ps (874.5 ps in varlen). It goes only with views written from slices that close at 833.33 ps.

The one port-budget miss is ``drain_ready`` into u_staging's ``rows_left`` (-7.7 / -4.0 ps). The slice's spine and
configuration inputs keep 250 ps outside at both grades, so they lose the whole step inside (638.9 to 583.3 ps). With
442.25 ps outside, the update inputs lose 27.8 ps inside and ``upd_ready`` 30.6 ps, and still pass at the slice
(+71.2 / +52.0 ps). At the top the update paths pass by +20.2 / +5.8 ps (+28.4 / +8.6 ps flat), and the configuration
ports, 33.1 ps shorter inside, by +61.4 / +24.6 ps.

What each cause needs
~~~~~~~~~~~~~~~~~~~~~

Logic depth carries most of the misses and needs about 41 ps, 5% of the cell delay, taken out of the u_cfg read
multiplexer, the u_delta to u_threshold compare (22 stages in varlen), the packer rows and u_update_pipe's write data.
That means synthesis and layout at the 1.2 GHz target, and a register stage where restructuring is not enough. Clock
arrival needs useful skew or a rebalanced tree on those endpoints, whose misses are small (median 6 ps in base and
4 ps in varlen, flat). Memory access covers the staging memory's address (base) and write data (varlen, up to 39 ps
flat) and the live memory's read data into u_update_pipe. It needs a register next to the macro or the driving logic
moved to its pins, and its figures stay estimates while the SRAMs have typical views only. The ``drain_ready`` budget
can be cut in doc/plan.rst, since flat its path from the top's register passes by +80.6 / +77.7 ps. No path is bound
by wire.

Not checked
~~~~~~~~~~~

Flat timing ran in functional mode at the slow and fast corners only, and shift mode only in the sign-off (setup
+7.7 ns or more). The top's slice-boundary figures are only as good as the 1.125 GHz slice views, and the sign-off ran
no check but ``slack`` and ``sdc``. The sorter stops with status 1 on a missing, empty or truncated input, as a
truncated setup.rpt showed.

Closing the grade
-----------------

The grade was closed on a development build of commit a108ba1, with no RTL change and the sign-off's own runs
recording its figures. The release build of 8f2bc1d (runs/release-1.2.rst) reproduced every layout file of that build
byte for byte. Each step below is a setting of the grade, or a fault of the flow that the grade showed.

=== ============================================================ ====================================================
#   Change                                                       Result
=== ============================================================ ====================================================
1   Synthesis and every layout stage against the grade's         Both slices closed: routed setup +44.7 / +32.9 ps
    constraints (833.33 ps), nothing else changed                before recovery, which then spends it down to its
                                                                 10 ps margin. The varlen top closed (+37.5 ps)
                                                                 and the base top missed by 3.1 ps on upd3_index[1]
                                                                 into u_slice3
2   The slice's update inputs at 452.25 ps outside in place of   The slices kept positive slack (+18.6 / +24.4 ps at
    442.25 (doc/plan.rst), for the slices' clocks, which reach   sign-off). The base top, now with the strips'
    their registers up to 19.8 ps ahead of the top's at SS       spare clusters, left 5 nets open after the ECO
                                                                 stage, and extraction refused the layout
3   The ECO stage routes again every net that repair leaves      The 5 nets routed, 0 router violations. Flow top
    without wires (29ec856)                                      setup +2.8 ps; the sign-off read -3.5 ps on
                                                                 upd2_index[6] into u_slice2, which sat 20.1 ps
                                                                 ahead of the top's mean
4   The top aims the slices' clocks 10 ps behind the top         Slices 2.2 ps ahead to 19.3 ps behind at SS (base).
    registers' mean (``cts_slice_clock_target``, a108ba1)        SIGNOFF PASS at both tops (+11.5 and +30.9 ps)
=== ============================================================ ====================================================

SLVT stayed at 1.8 to 2.7% of each level's cells, within the grade's budget of 18%, so the placement beside the
memories and useful skew inside the slice, the later means of the plan, were not needed. Repeater recovery ran as in
release 1.1: Vt and size swaps in the base slice, Vt swaps only in the varlen slice and both tops, where the size
swaps left 1, 15 and 10 paths under its margin.

Figures beside the 1.125 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.125 GHz figures are release 1.1's (runs/release-1.1.rst). The 1.2 GHz sign-off figures come from the recording
runs on the build of a108ba1, and the flat, power and cell figures from ``make GRADE=1200 ...`` on the same layouts.

========================================= ================ ========================= =========================
Target                                    Limit            1.125 GHz, base / varlen  1.2 GHz, base / varlen
========================================= ================ ========================= =========================
Setup at SS, slice sign-off               0 ps slack       +28.3 / +26.4 ps          +18.6 / +24.4 ps
Hold at FF, slice sign-off                0 ps slack       +10.6 / +8.5 ps           +10.3 / +9.4 ps
Setup at SS, top sign-off                 0 ps slack       +48.0 / +19.2 ps          +11.5 / +30.9 ps
Hold at FF, top sign-off                  0 ps slack       +8.1 / +7.9 ps            +9.1 / +7.0 ps
Flat setup, func, SS / TT                 0 ps slack       +15.1 / +15.2 ps at SS    +10.2 / +14.6 ps at SS,
                                                                                     +128.4 / +132.8 ps at TT
Flat setup, shift, SS                     0 ps slack       +511.6 / +481.5 ps        +399.7 / +426.6 ps
Flat hold, both modes, FF / TT            0 ps slack       +8.1 / +8.7 ps at FF      +9.2 / +5.8 ps at FF,
                                                                                     +15.7 / +11.1 ps at TT
Core skew, flat, SS / TT / FF             100 ps           46.8 / 51.3 ps at SS      78.1 / 56.0 ps at SS,
                                                                                     45.1 / 44.7 ps at TT,
                                                                                     40.3 / 45.6 ps at FF
Export-domain skew, flat, worst corner    80 ps            13.6 / 13.8 ps            8.0 / 12.0 ps
Idle against full-load cell power         15%              12.54 / 11.78%            12.41 / 12.01%
SLVT, slice / top                         32%; 18% at      1.3 / 1.3%, 0.8 / 2.2%    1.9 / 1.8%, 2.6 / 2.3%
                                          1.2 GHz
Slice clock-pin slew at TT                60 ps            35.3 / 37.7 ps            44.0 / 35.6 ps
IR drop, slice / top                      1% / 2%          0.68 / 0.67%,             0.70 / 0.80%,
                                                           1.14 / 1.15%              1.18 / 1.18%
Slice utilization, routed                 54% (varlen)     55.5 / 58.6%              55.7 / 58.6%
Spare field, top: share and reach         1.1 to 2.0%,     spine only                1.30 / 1.30%,
                                          30 um                                      25.97 / 26.05 um
========================================= ================ ========================= =========================

The flat core skew of the base revision rose from 46.8 to 78.1 ps at SS. It follows the slices' new aim 10 ps
behind the top's registers, which spreads the slices' registers against the top's, and stays within the 100 ps
limit. Flat setup at SS is the recovery's 10 ps margin inside the slices in base and a slice's update path in varlen.

