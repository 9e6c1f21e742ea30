Runs
====

Every run that decided something is listed here, failed ones too, with a record of its own. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV on cells and nets, 10% on the SRAMs, the specification's uncertainty, scan
flops and clock gates in, and ideal clocks until the clock tree is built. The SRAMs have a typical timing view only,
so every slack below that reaches a macro is an estimate. Placement runs have no global or detailed routing, so
overflow and DRC are not measured yet. Area is placed standard-cell area.

================================= ============ ========== ========= ========= ========== ============ ========= ========================
Run                               Stage        WNS (ps)   TNS (ps)  Hold (ps) Overflow   DRC          Area um2  Record
================================= ============ ========== ========= ========= ========== ============ ========= ========================
cse_slice-base, 8 classes,        placement    +43.6      0         -9.1      not run    not run      3,006     `slice-size.rst`_
142 x 88 um
cse_slice-base, 16 classes,       placement    +64.1      0         -9.3      not run    not run      3,784     `slice-size.rst`_
142 x 88 um (59.8%)
cse_slice-varlen, 16 classes,     placement    +30.9      0         -9.0      not run    not run      4,091     `slice-size.rst`_
142 x 88 um (64.7%)
cse_slice-base, 16 classes,       placement    +41.1      0         -9.7      not run    not run      3,784     `slice-size.rst`_
156.816 x 88 um (49.9%)
cse_slice-varlen, 16 classes,     placement    +51.2      0         -9.2      not run    not run      4,096     `slice-size.rst`_
156.816 x 88 um (54.0%)
cse_top-base, 667.456 x 206 um,   placement    +75.8      0         +22.1     not run    not run      4,183     `top-place.rst`_
against the placed slice's views
cse_slice-base                    clock tree   +33.9      0         +10.0     not run    not run      4,051     `slice-route.rst`_
cse_slice-base                    global route +16.8      0         +6.0      none over  not run                `slice-route.rst`_
                                                                              capacity
cse_slice-base                    routed       +31.8      0         +8.9      none       0            4,116     `slice-route.rst`_
cse_slice-base, first sign-off    sign-off     +66.1      0         +7.9      none       0            4,036     `slice-route.rst`_
(electrical, gatesim, mutants
failed)
cse_slice-base, second sign-off   sign-off     +41.4      0         +8.7      none       0            4,049     `slice-route.rst`_
(record missing)
cse_slice-base, clean checkouts   sign-off     +41.4      0         +8.7      none       0            4,049     `slice-route.rst`_
of aa290ee and 7d07e3a: PASS
cse_top-base, 206 um high         routed       -27.5      -1,448    +5.7      870 tracks 88                     `top-route.rst`_
cse_top-base, 216 um high         routed       +14.9      0         -0.2      none       0            \-        `top-route.rst`_
cse_top-base, first sign-off      sign-off     not read   \-        -2.6      none       not read     \-        `top-route.rst`_
(gatesim, slack, crossings
failed)
cse_slice-base, -20 ps hold       sign-off     +24.9      0         +8.8      none       0            4,054     `top-signoff.rst`_
budget on update inputs: PASS
cse_top-base, second sign-off     sign-off     +18.1      0         +5.7      none       0            5,056     `top-signoff.rst`_
(ir failed, 2.19%)
cse_top-base, 5 um M7 pitch       routed       +8.6       0         +4.4      5 tracks   0            \-        `top-signoff.rst`_
cse_top-base, 5 um M7 pitch,      sign-off     +17.6      0         +4.1      none       not run      \-        `top-signoff.rst`_
slack, power and ir only
cse_slice-varlen, 156.816 um:     clock tree   not run    \-        \-        not run    not run      \-        `top-signoff.rst`_
stopped, pipeline gate three
cells deep
cse_slice-base, clean checkout    sign-off     +24.9      0         +8.8      none       0            4,054     `top-signoff.rst`_
of c44b704: PASS
cse_top-base, clean checkout      sign-off     +17.6      0         +4.1      none       0            5,470     `top-signoff.rst`_
of c44b704: PASS
cse_slice-varlen, pre-F4 RTL:     clock tree   \-         \-        \-        not run    not run      \-        `closure.rst`_
pipeline gate moved from 3 to 2
cells
cse_top-base, wrong slice pin     routed       \-         \-        \-        none       18 to 40     \-        `closure.rst`_
file (development): failed
cse_top-base, development         routed       -35.1      -68.9     +3.6      none       0            \-        `closure.rst`_
cse_top-base, development, ECO    ECO          +5.7       0         +3.6      none       0            \-        `closure.rst`_
stage
cse_slice-base, clean checkout    sign-off     +35.9      0         +9.6      none       0            4,133     `closure.rst`_
of 435b4ce: mutants 25 of 30
cse_slice-varlen, clean checkout  sign-off     +55.0      0         +11.0     none       0            4,319     `closure.rst`_
of 435b4ce: mutants 25 of 30
cse_slice-base, clean checkout    sign-off     +35.9      0         +9.6      none       0            4,133     `closure.rst`_
of 1d7aebc: PASS
cse_slice-varlen, clean checkout  sign-off     +55.0      0         +11.0     none       0            4,319     `closure.rst`_
of 1d7aebc: PASS
cse_top-varlen, clean checkout    sign-off     +17.2      0         +5.4      none       0            5,274     `closure.rst`_
of 1d7aebc: PASS
cse_top-base, clean checkout      sign-off     +15.3      0         +2.6      none       0            5,282     `closure.rst`_
of 1d7aebc: PASS (flat setup
-2.3 ps)
cse_top-base, ECO setup to 10 ps, sign-off     +15.3      0         +2.6      none       0            5,282     `closure.rst`_
075eecd: PASS (flat +30.0 ps)
cse_top-base, layer values        global route +3.7       0         +9.1      none       0            \-        `top-route-rc.rst`_
fitted to extraction (from the
1d7aebc clock tree)
cse_top-varlen, layer values      global route +8.9       0         +8.4      none       0            \-        `top-route-rc.rst`_
fitted to extraction
cse_slice-varlen, gates gathered  clock tree   +37.6      0         +10.2     not run    not run      \-        `idle-power.rst`_
at their mean (idle estimate
424 uW, was 659)
cse_top-base, slices without      sign-off,    -13.0      -54.5     +5.6      none       not run      \-        `idle-power.rst`_
gathering, development: failed    slack only
on upd2_valid
cse_top-base, slices' clocks      sign-off,    +25.7      0         +4.6      none       not run      \-        `idle-power.rst`_
aligned, development              slack only
cse_top-base, with recovery and   sign-off,    +27.5      0         +7.5      none       not run      \-        `recovery.rst`_
new layer values, development     slack only
cse_top-varlen, with recovery     sign-off,    +34.4      0         +5.9      none       not run      \-        `recovery.rst`_
and new layer values,             slack only
development
cse_slice-base, release 1.0,      sign-off     +30.3      0         +10.5     none       0            4,108     `release-1.0.rst`_
5141db6: PASS, and PASS under
--release
cse_slice-varlen, release 1.0,    sign-off     +23.6      0         +9.4      none       0            4,297     `release-1.0.rst`_
5141db6: PASS, and PASS under
--release
cse_top-base, release 1.0,        sign-off     +27.5      0         +7.5      none       0            4,898     `release-1.0.rst`_
5141db6: PASS, and PASS under
--release
cse_top-varlen, release 1.0,      sign-off     +34.4      0         +5.9      none       0            4,979     `release-1.0.rst`_
5141db6: PASS, and PASS under
--release
cse_slice-base, spare field,      sign-off     +28.3      0         +10.6     none       0            4,139     `spare-cells.rst`_
development build: PASS
cse_slice-varlen, spare field,    sign-off     +22.8      0         +8.5      none       0            4,362     `spare-cells.rst`_
development build: PASS
cse_top-base, base layers with    sign-off     +48.0      0         +8.1      none       0            5,269     `spare-cells.rst`_
the field: OPEN on the known
fault
cse_top-varlen, base layers with  sign-off     +19.6      0         +7.6      none       0            5,181     `spare-cells.rst`_
the field: OPEN on the known
fault
cse_top-base-eco1, first          sign-off     +48.0      0         +8.1      none       0            5,269     `eco1.rst`_
recording run (levels failed:
slice run in progress)
cse_top-base-eco1, second         sign-off     \-         \-        \-        \-         \-           \-        `eco1.rst`_
recording run: killed for lack
of memory
cse_top-base-eco1, third          sign-off     +48.0      0         +8.1      none       0            5,269     `eco1.rst`_
recording run: PASS, frozen
with 0 cells changed and 6 nets
rerouted
cse_top-varlen-eco1, metal-only   sign-off     +19.6      0         +7.6      none       0            5,181     `eco1.rst`_
ECO: PASS, frozen with 0 cells
changed and 6 nets rerouted
cse_slice-base, first release     sign-off     +28.3      0         +10.6     none       0            4,139     `release-1.1.rst`_
build of 1.1, 3e067c9: PASS
under --release
cse_slice-varlen, first release   sign-off     +22.8      0         +8.5      none       0            4,362     `release-1.1.rst`_
build, 3e067c9: PASS under
--release (idle power 16.35%)
cse_top-base, first release       sign-off     +48.0      0         +8.1      none       0            5,269     `release-1.1.rst`_
build, 3e067c9: OPEN on the
known fault
cse_top-varlen, first release     sign-off     +19.6      0         +7.6      none       0            5,181     `release-1.1.rst`_
build, 3e067c9: OPEN on the
known fault
cse_top-base-eco1, first release  sign-off     +48.0      0         +8.1      none       0            5,269     `release-1.1.rst`_
build, 3e067c9: PASS under
--release
cse_top-varlen-eco1, first        sign-off     +19.6      0         +7.6      none       0            5,181     `release-1.1.rst`_
release build, 3e067c9: PASS
under --release
cse_slice-varlen, kept chains     clock tree   not run    \-        \-        not run    not run      \-        `idle-power.rst`_
shared on their parent nets: 5
gates joined, not kept
cse_slice-varlen, chain moves     clock tree   not run    \-        \-        not run    not run      \-        `idle-power.rst`_
judged at 60 ps: 20 moved, 65
kept
cse_slice-varlen, chain moves     sign-off     +26.4      0         +8.5      none       0            4,379     `idle-power.rst`_
judged at 70 ps, 63d8239,
recording run: PASS (idle
power 11.78%)
cse_top-varlen, on that slice,    sign-off     +19.2      0         +7.9      none       0            5,044     `idle-power.rst`_
recording run: OPEN on the
known fault
cse_top-varlen-eco1, on that      sign-off     +19.2      0         +7.9      none       0            5,044     `idle-power.rst`_
slice, recording run: PASS
cse_slice-base, release 1.1,      sign-off     +28.3      0         +10.6     none       0            4,139     `release-1.1.rst`_
459d0cf: PASS under --release
cse_slice-varlen, release 1.1,    sign-off     +26.4      0         +8.5      none       0            4,379     `release-1.1.rst`_
459d0cf: PASS under --release
cse_top-base, release 1.1 base    sign-off     +48.0      0         +8.1      none       0            5,269     `release-1.1.rst`_
layers, 459d0cf: OPEN on the
known fault
cse_top-varlen, release 1.1 base  sign-off     +19.2      0         +7.9      none       0            5,044     `release-1.1.rst`_
layers, 459d0cf: OPEN on the
known fault
cse_top-base-eco1, release 1.1,   sign-off     +48.0      0         +8.1      none       0            5,269     `release-1.1.rst`_
459d0cf: PASS under --release
cse_top-varlen-eco1, release      sign-off     +19.2      0         +7.9      none       0            5,044     `release-1.1.rst`_
1.1, 459d0cf: PASS under
--release
cse_slice_1200-base, release 1.1  sign-off,    -27.2      -1,442    +10.6     \-         not run      \-        `speed-1200.rst`_
layout at 833.33 ps: failed       slack only
cse_slice_1200-varlen, release    sign-off,    -29.2      -665      +8.5      \-         not run      \-        `speed-1200.rst`_
1.1 layout at 833.33 ps: failed   slack only
cse_top_1200-varlen, release 1.1  sign-off,    -36.4      -251      +7.9      \-         not run      \-        `speed-1200.rst`_
layout at 833.33 ps: failed       slack only
cse_top_1200-base, first build:   routed       -3.1       -5.0      +8.1      3 tracks   0            \-        `speed-1200.rst`_
missed on upd3_index[1]
cse_top_1200-base, strips'        routed       \-         \-        \-        none       5 opens      \-        `speed-1200.rst`_
clusters: 5 nets left open by
the ECO stage
cse_slice_1200-base, recording    sign-off     +18.6      0         +10.3     none       0            4,158     `speed-1200.rst`_
run, a108ba1 build: PASS
cse_slice_1200-varlen, recording  sign-off     +24.4      0         +9.4      none       0            4,377     `speed-1200.rst`_
run, a108ba1 build: PASS
cse_top_1200-base, slices aimed   sign-off     -3.5       -4.8      \-        none       not run      \-        `speed-1200.rst`_
at the mean: failed on
upd2_index[6]
cse_top_1200-base, slices aimed   sign-off     +11.5      0         +9.1      none       0            5,060     `speed-1200.rst`_
10 ps behind, recording run: PASS
cse_top_1200-varlen, slices       sign-off     +30.9      0         +7.0      none       0            5,062     `speed-1200.rst`_
aimed 10 ps behind, recording
run: PASS
cse_slice_1200-base, release      sign-off     +18.6      0         +10.3     none       0            4,158     `release-1.2.rst`_
1.2, 8f2bc1d: PASS under
--release
cse_slice_1200-varlen, release    sign-off     +24.4      0         +9.4      none       0            4,377     `release-1.2.rst`_
1.2, 8f2bc1d: PASS under
--release
cse_top_1200-base, release 1.2,   sign-off     +11.5      0         +9.1      none       0            5,060     `release-1.2.rst`_
8f2bc1d: PASS under --release
cse_top_1200-varlen, release      sign-off     +30.9      0         +7.0      none       0            5,062     `release-1.2.rst`_
1.2, 8f2bc1d: PASS under
--release
1.125 GHz grade, release 1.2,     sign-off     as 1.1     0         as 1.1    none       0            as 1.1    `release-1.2.rst`_
8f2bc1d: slices and ECO'd tops
PASS under --release, views
equal to release 1.1's
cse_top4-base, first layout       routed       +71.4      0         +8.5      none       0            \-        `derivative.rst`_
cse_top4-varlen, first layout     routed       +56.7      0         +8.8      none       0            \-        `derivative.rst`_
cse_top-base and cse_top-varlen   recovery     \-         \-        \-        \-         0            \-        `recovery.rst`_
ECO layouts, size-swap keep-out:
two forms failed, the third
passed
cse_top4-base, first sign-off     sign-off     not read   \-        not read  none       not read     \-        `derivative.rst`_
(bench, gatesim, mutants failed,
bench not yet four-slice)
cse_top4-base, keep-out           recovery     +71.4      0         +8.5      \-         0            3,369     `derivative.rst`_
recovery: Vt and size swaps
cse_top4-base, recording run:     sign-off     +70.0      0         +8.2      none       0            3,332     `derivative.rst`_
PASS
cse_top4-varlen, recording run:   sign-off     +56.0      0         +9.0      none       0            3,401     `derivative.rst`_
PASS
cse_top4-base, release 1.3,       sign-off     +70.0      0         +8.2      none       0            3,332     `release-1.3.rst`_
8fbbf52: PASS under --release
cse_top4-varlen, release 1.3,     sign-off     +56.0      0         +9.0      none       0            3,401     `release-1.3.rst`_
8fbbf52: PASS under --release
Both grades, release 1.3,         sign-off     as 1.1,    0         as 1.1,   none       0            as 1.1,   `release-1.3.rst`_
8fbbf52: released configurations               1.2                  1.2                                 1.2
PASS under --release, views
equal to their releases' sums
cse_top_1200-base and -varlen,    sign-off     +1.3       0         +8.1      none       0            \-        `staging.rst`_
first sign-off of 8a481a1                      +6.2                 +8.0
(slack failed: min_period)
cse_slice_1200-base, 8e215af:     sign-off     +42.3      0         +11.1     none       0            4,837     `staging.rst`_
PASS
cse_top_1200-base, 8e215af:       sign-off     +19.2      0         +5.7      none       0            \-        `staging.rst`_
PASS
cse_slice_1200-varlen, 8e215af:   sign-off     +39.0      0         +7.2      none       0            5,084     `staging.rst`_
PASS
cse_top_1200-varlen, 8e215af:     sign-off     +7.4       0         +6.5      none       0            \-        `staging.rst`_
PASS
cse_slice-base, 8e215af:          sign-off     +24.0      0         +10.1     none       0            4,864     `staging.rst`_
PASS
cse_top-base, 8e215af:            sign-off     +20.2      0         +6.1      none       0            \-        `staging.rst`_
PASS
cse_slice-varlen, 8e215af:        sign-off     +24.8      0         +10.3     none       0            5,051     `staging.rst`_
PASS
cse_top-varlen, 8e215af:          sign-off     +21.9      0         +5.5      none       0            \-        `staging.rst`_
PASS
cse_top4-base, 8e215af:           sign-off     +53.6      0         +7.7      none       0            \-        `staging.rst`_
OPEN (mutants 25 of 30)
cse_top4-varlen, 8e215af:         sign-off     +34.4      0         +8.8      none       0            \-        `staging.rst`_
OPEN (mutants 25 of 30)
Every slice configuration,        function     not run    \-        not run   not run    not run      \-        `mutants.rst`_
4c93b60 on 8e215af's layouts,
rows-rule design bench: lock,
design, bench, gatesim,
coverage and mutants PASS
================================= ============ ========== ========= ========= ========== ============ ========= ========================

Placement hold figures are before the clock tree and its hold repair. Sign-off rows give setup at SS and hold at FF
as the sign-off command measured them on the extracted layout, and DRC as its deck counted it.

.. _slice-size.rst: slice-size.rst
.. _top-place.rst: top-place.rst
.. _slice-route.rst: slice-route.rst
.. _top-route.rst: top-route.rst
.. _top-signoff.rst: top-signoff.rst
.. _closure.rst: closure.rst
.. _top-route-rc.rst: top-route-rc.rst
.. _idle-power.rst: idle-power.rst
.. _mutants.rst: mutants.rst
.. _recovery.rst: recovery.rst
.. _release-1.0.rst: release-1.0.rst
.. _spare-cells.rst: spare-cells.rst
.. _eco1.rst: eco1.rst
.. _release-1.1.rst: release-1.1.rst
.. _speed-1200.rst: speed-1200.rst
.. _release-1.2.rst: release-1.2.rst
.. _derivative.rst: derivative.rst
.. _release-1.3.rst: release-1.3.rst
.. _staging.rst: staging.rst

The mutant runs and the tests they led to are recorded in mutants.rst.
