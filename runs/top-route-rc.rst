Global-route parasitics of the route stage
==========================================

The route stage of both levels repairs on parasitics estimated from the global routes, then stops when setup misses
by more than ``route_setup_limit`` there. Until now the estimates took the platform's layer values alone, and the
top's limit stood at 70 ps, against 25 ps at the slice, because the global routes read the top's update ports far
worse than extraction did. This record gives the correlation behind the new layer values of both levels and the
reruns of the route stage with them. Slack is setup at SS, and a gap is the slack on the global-route estimate less
the slack on the extracted wires of the same routed database, for the worst path of each endpoint.

Cause
-----

On the signed-off routed top of ``base``, the estimate put the top's registers 800 ps behind the clock port on
average, where extraction puts them at 638 ps. The skew of the top's registers read 77 ps against 46 ps. The update
input paths (port, one buffer, slice pin) are timed from a register near the mean arrival into the slice's clock pin,
so they read 48 ps worse on average (68 ps at worst), and the ``upd*_ready`` outputs, timed the other way, read
27 ps better (47 ps at worst). The signed-off layout extracted at -35.1 ps on ``upd6_ready``, which the global routes
had shown at +11.7 ps. When the extracted parasitics of the 667 clock nets were read over the estimate of all other
nets, ``upd2_index[1]`` read +23.7 ps against +24.1 ps extracted and ``upd6_ready`` -36.2 ps against -35.1 ps
(run ``explore/t10``), so the whole port gap comes from the clock tree.

The clock nets carry the tree builder's non-default rule (double spacing, 48 nm on M4 and M5 and 64 nm on M6 and M7).
The global routes lay the trunks on M4 and M5, and the router moves most of them to M6 and M7:

=========== =========================== ============================ =======================================
Layer       Clock wire, global routes   Clock wire, routed           Platform value against extraction's,
            (um)                        (um)                         R (ohm/um), C (fF/um)
=========== =========================== ============================ =======================================
M2          3,511                       2,374                        46.2 / 29.7, 0.185 / 0.168
M3          4,930                       4,525                        36.3 / 31.3, 0.154 / not resolved
M4          6,458                       4,167                        20.3 / 18.0, 0.189 / 0.176
M5          1,455                       1,651                        19.3 / 18.9, 0.172 / 0.149
M6          2,804                       4,854                        11.9 / 11.9, 0.176 / 0.174
M7          402                         1,118                        12.5 / 12.5, 0.147 / 0.180
=========== =========================== ============================ =======================================

Extraction's values are fitted on the routed lengths of the signal nets. The clock nets fit 0.147, 0.149, 0.132 and
0.128 fF/um on M4 to M7. The first trunk (``clknet_0_clk``), for example, has 97 um on M4 in the global routes and
92 um on M6 once routed, and the estimate gave it 19.2 fF and 2.18 kohm against 13.7 fF and 1.36 kohm extracted.
Over all clock nets the estimate read 20% more capacitance and 16% more resistance than extraction, and over all
signal nets 5% and 13% more. The route stage's ``set_wire_rc -clock`` does not reach these estimates: with every
layer value at zero, only 124 um of clock wire took the ``set_wire_rc`` values.

Fix
---

The route stage now sets ``route_layer_resistance`` and ``route_layer_capacitance`` over the platform's values
before global routing, so repair and the stop see them too. M2 and M3 take extraction's resistance and keep the
platform's capacitance. M4 to M7 lie three quarters of the way from those signal values to a double-spaced clock
wire on M6 or M7 (11.9 or 12.5 ohm/um, 0.132 or 0.128 fF/um):

====== ============== ==================
Layer  R (kohm/um)    C (fF/um)
====== ============== ==================
M2     0.0297         0.18454
M3     0.0313         0.15396
M4     0.0134         0.1464
M5     0.0141         0.1389
M6     0.0119         0.1430
M7     0.0125         0.1328
====== ============== ==================

No single set of layer values serves both kinds of net, because the clock trunks and the long signal wires of the
spine share M4 to M7. The values were chosen from sweeps on the signed-off layouts and on earlier reruns of both
revisions (runs ``explore/sweep7-*``, ``explore/sweep8-*`` and ``explore/sweep9-*``), as the ones that brought the
update-input gap near 10 ps while the register paths with less than 100 ps of slack read at most 13 ps optimistic on
average there. The final ``varlen`` rerun reads them 30 ps optimistic (below). Halfway values left the update inputs
22 ps short on average and 39 ps at worst (runs ``runs/top-base-t050`` and ``correlate/base-t050``), and the full
clock values read them 10 ps optimistic and those register paths 37 ps optimistic (``runs/top-base-t100``,
``correlate/base-t100``). Routing the clock globally on M6 and M7 with extraction's values left the inputs 25 ps short
(``runs/top-base-ACM6``, ``correlate/base-ACM6``) and changes the routes, so it was not taken.

The slice takes the same values, because its clock nets carry the same rule and its estimate read the clock tree
19 ps late (276 against 257 ps). The top's stop is now 45 ps, which is the slice's 25 ps plus the 21 ps by which the
global routes still read the update inputs short in the rerouted layouts of both revisions.

Results
-------

Each route stage below started from the signed-off ``cts.odb`` of its configuration, with 4 threads, and the top used
the signed-off slice views. The runs on the platform's values reproduce the signed-off route stages exactly.

===================== ============= ============= ================= =========== ============ =====================
Configuration         Layer values  Global routes Extracted         Extracted   Hold         Run
                                    after repair  setup WNS / TNS   hold WNS    buffers
===================== ============= ============= ================= =========== ============ =====================
cse_top-base          platform      -44.6         -35.1 / -68.9     +3.6        6,295        runs/top-base-platform
cse_top-base          new           +3.7          +19.0 / 0         +9.1        2,206        final/top-base
cse_top-varlen        platform      -17.3         +21.4 / 0         +5.7        5,596        runs/top-varlen-platform
cse_top-varlen        new           +8.9          +20.1 / 0         +8.4        2,287        final/top-varlen
cse_slice-base        platform      +18.6         +30.0 / 0         +10.0       652          runs/slice-base-platform
cse_slice-base        new           +23.8         +24.9 / 0         +10.6       563          final/slice-base
cse_slice-varlen      platform      +48.2         +49.4 / 0         +11.6       543          runs/slice-varlen-platform
cse_slice-varlen      new           +36.2         +41.5 / 0         +9.1        293          final/slice-varlen
===================== ============= ============= ================= =========== ============ =====================

All figures are in ps. Every rerun routed with no router violation and no limit violation. Over all nets of the
rerouted ``base`` top the estimate now reads the clock nets 3.5% high in capacitance and 2.7% low in resistance, and
the signal nets 7.3% and 6.4% low. The top's summary now reads, for ``base``:

.. code-block:: text

   repaired       setup wns    3.7 ps, tns      0.0 ps, hold wns   10.1 ps, tns      0.0 ps
   extracted      setup wns   19.0 ps, tns      0.0 ps, hold wns    9.1 ps, tns      0.0 ps

The gaps below are the mean over the class, with the smallest and largest in brackets. ``Registers`` are the paths
between registers of the top (the spine, with its paths to and from the slice pins) or of the slice, and ``other
ports`` the configuration and export ports. Both count only endpoints with less than 100 ps of extracted slack. Each
column comes from one correlation run: the platform's and the new values on the signed-off layout
(``correlation/so2-*``), and the new values on the rerouted layout (``correlation/final-*``).

============== ============== ================== ================== ================== ===================
Configuration  Paths          Platform values,   New values,        New values,        Mean clock arrival,
                              signed-off layout  signed-off layout  rerouted layout    estimate / extracted
============== ============== ================== ================== ================== ===================
cse_top-base   update inputs  -47.8 (-68.0 to    -14.4 (-27.1 to    -9.4 (-17.5 to     800 / 638 before,
                              -36.3)             -4.3)              -1.2)              683 / 639 after
               update outputs +27.5 (+11.2 to    +3.7 (-5.0 to      +0.9 (-6.7 to
                              +47.0)             +16.2)             +8.8)
               registers      -0.2 (-30.5 to     +12.9 (-19.0 to    +3.4 (-11.0 to
                              +15.5)             +33.2)             +45.2)
               other ports    -2.5 (-22.8 to     +14.8 (-4.1 to     +6.7 (-5.3 to
                              +11.0)             +27.1)             +25.2)
cse_top-varlen update inputs  -40.0 (-53.6 to    -10.5 (-16.8 to    -8.2 (-20.5 to     734 / 609 before,
                              -21.0)             -4.9)              +5.3)              651 / 616 after
               update outputs +20.4 (+0.4 to     +5.7 (+0.1 to      +5.1 (-8.9 to
                              +36.5)             +12.9)             +19.1)
               registers      -4.9 (-19.4 to     +5.8 (-8.5 to      +29.9 (-5.2 to
                              +16.0)             +29.5)             +85.6)
               other ports    -21.2 (-29.5 to    +5.4 (-5.3 to      +18.8 (+0.2 to
                              +4.4)              +45.3)             +47.0)
cse_slice-base registers      -10.0 (-44.0 to    -2.2 (-18.3 to     +0.6 (-10.2 to     276 / 257 before,
                              +5.0)              +15.6)             +29.3)             257 / 259 after
cse_slice-     registers      -6.4 (-26.2 to     -1.0 (-7.8 to      -3.8 (-33.5 to     291 / 267 before,
varlen                        -1.0)              +3.2)              +15.9)             269 / 268 after
============== ============== ================== ================== ================== ===================

The optimistic register paths of the rerouted ``varlen`` top are the long broadcast and gather paths of
``u_snap_bcast`` between the west end and column 3. The nets of their repeater chains carry 17 to 29% less capacitance
on the estimate, and the worst of them, ``g_gather[3].rdata_q[17]`` to ``read_data_q[17]``, reads +142.8 ps against
+57.2 ps extracted (run ``explore/t11``). All of them extracted at 57 ps or more in this run. The ECO stage judges on
extracted wires, so a miss that the estimate hides there is still repaired before the final layout.

Running the correlation
-----------------------

You run ``scripts/correlate_parasitics.tcl`` in the router with a stage's environment (``LEVEL``, ``REVISION``,
``RUN_DIR``, ``FLOW_HOME``, ``SDC`` and, at the top, ``SLICE_ABSTRACT``; see ``run_stage`` in flow/flow.mk), with
``CORRELATE_DB`` naming a routed database that holds its global-route guides (``route.odb``) and ``CORRELATE_DIR``
an empty folder of your own. It times the estimate with the platform's values and with the route stage's values,
measures the estimate's length on each layer and the routed length of each net, and times the extracted wires last,
because an estimate made after extraction in the same session no longer shows what the route stage saw.
``CORRELATE_RESISTANCE`` and ``CORRELATE_CAPACITANCE`` try other values in place of the stage's. Then
``python3 scripts/correlate_parasitics.py FOLDER`` prints the tables of this record. Both fail when an input is
missing or empty, and the Tcl script also fails on a database without global routes (it was seen to fail on
``cts.odb``, on a missing database and, for the Python script, on an empty slack file).

Not checked
-----------

The ECO, recovery, fill and GDS stages and the sign-off were not run on the rerouted layouts, and no slice views were
written from the rerouted slices, so the top's reruns timed the slices through their signed-off views. Hold was
compared only through the stage summaries, not path by path, and the typical corner not at all. The runs started
from the signed-off clock trees, not from trees built with the clock tree stage's current changes. No layout was
run that the 45 ps stop would reject.
