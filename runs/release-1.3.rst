Release 1.3
===========

Release 1.3 is commit 8fbbf52. It holds three mask sets: the 1.125 GHz grade of release 1.1 (the spares' slices and
the ECO'd tops, with the base-layer tops judged beside them), the 1.2 GHz grade of release 1.2, and the four-slice
derivative for the 25.6 Tb/s switch, ``cse_top4-base`` and ``cse_top4-varlen``, which places the 1.125 GHz slice four
times in its own outline (runs/derivative.rst).

Every figure below comes from one build of 8fbbf52, made in a clean checkout (``git clone``) with an empty build
folder, where the sign-off's lock check judges it. The lock check passed in every run.

How it was run
--------------

=== ============================================== ===================================================================
#   Command, in the clean checkout of 8fbbf52      Result
=== ============================================== ===================================================================
1   ``make -j2 signoff SIGNOFF_RELEASE=--release`` All twelve configurations judged: the ten released ones SIGNOFF
                                                   PASS under ``--release``, the two base-layer tops SIGNOFF OPEN on
                                                   exactly their pending rows. Every project check passed in all six
                                                   grade, product and revision pairs, pins compared equal within and
                                                   between the grades and between the four-slice revisions, and both
                                                   grades' views equalled their releases' sums. Exit status 0;
                                                   131 min
2   ``make GRADE=1200 handoff``, ``make handoff``  31 files in each of the six hand-offs; every manifest names its
    and ``make TOP_LEVEL=cse_top4 handoff`` in     product, grade and commit 8fbbf52c6081009494937692208e7ca7a5880d97,
    each revision, then ``make handoff-bad`` and   without ``-dirty``, and ``sha256sum --check`` passed on each;
    ``make TOP_LEVEL=cse_top4 handoff-bad``        every damaged hand-off failed as it must. About 15 min
=== ============================================== ===================================================================

A first start of step 1 on commit 89874e1 was stopped after six minutes, in the 1.2 GHz slices' sign-offs, so that
the release would carry two bench cases for mutant survivors of ``cse_top4-varlen`` (runs/mutants.rst); nothing of it
is recorded here. ``git status`` was empty before step 1 and after step 2. No run of the release build recorded figures. The release
runs' record check compared each configuration's main figures with runs/signoff.csv and passed.

Verdicts
--------

.. code-block:: text

   # step 1, make -j2 signoff SIGNOFF_RELEASE=--release
   SIGNOFF PASS cse_slice_1200-base: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cse_slice_1200-varlen: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cse_top_1200-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cse_top_1200-varlen: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cse_slice-base: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cse_slice-varlen: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF OPEN cse_top-base (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN cse_top-varlen (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cse_top-base-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS cse_top-varlen-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS cse_top4-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: base passed at both levels, on the ECO'd top and on the four-slice top with the project's checks
   SIGNOFF PASS cse_top4-varlen: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: varlen passed at both levels, on the ECO'd top and on the four-slice top with the project's checks
   release-sums: all 12 views equal the release       (1.2 GHz grade, views/release-1.2.sums)
   release-sums: all 12 views equal the release       (1.125 GHz grade, views/release-1.1.sums)

The runs of the slices, the ECO'd tops, the 1.2 GHz tops and the four-slice tops carried ``--release``. Those of the
base-layer tops did not, because they keep the fault of release 1.0 by design; each failed only the ``config`` bench
run at step ``status_after_done`` and the coverage, mutant and gate-level checks that need that run.

The four-slice derivative
-------------------------

The GDS, netlists and parasitics of both four-slice tops equal those of the development build of 49989f2 byte for
byte (dates left out), so the figures of runs/derivative.rst are this build's too. The mutant scores are this build's,
with the bench cases added after that build.

========================================== ================ ===================== ===================== ====================
Target                                     Limit            ``base``              ``varlen``            Run
========================================== ================ ===================== ===================== ====================
Setup at SS, top                           888.89 ps        +70.0 ps              +56.0 ps              top sign-off
Hold at FF, top                            0 ps slack       +8.2 ps               +9.0 ps               top sign-off
Flat setup, func, SS                       0 ps slack       +15.1 ps              +15.2 ps              flat timing
Flat hold, both modes, FF                  0 ps slack       +8.5 ps               +8.8 ps               flat timing
Core skew, flat, worst corner              100 ps           42.1 ps (SS)          44.2 ps (SS)          flat timing
Export-domain skew, flat, worst corner     80 ps            8.7 ps (FF)           6.2 ps (FF)           flat timing
Reset and crossing bounds                  888 ps           888 ps, both modes,   888 ps, both modes,   check-bounds
                                                            every corner          every corner
IR drop, top                               2%               1.14%                 1.15%                 top sign-off
Idle against full-load cell power          15%              13.40%                12.65%                idle power
SLVT share, top                            32%              0.8%                  1.0%                  cell checks
Flops behind clock gates, top              85%              96.8%                 96.8%                 cell checks
Spare field: share / reach                 0.8 to 1.5% /    0.99% / 24.68 um      0.97% / 24.49 um      check-spares
                                           30 um
M5 strap to update pin                     0.3 um           0.360 um              0.360 um              floorplan check
West-edge pins at the eight-slice          245 of 245       245 of 245            245 of 245            floorplan check
top's positions
Channels                                   12 um            7.344 um, no cells    7.344 um, no cells    floorplan check
Die area                                   73,300 um2       73,253.4 um2          73,253.4 um2          top sign-off
Top cells (synthesis)                      24,000           11,549                11,549                top sign-off
Snapshot, command to done status           1,040 cycles     1,037                 1,037                 top bench
Mutants caught, all / control              26 of 30 /       28 of 30 /            28 of 30 /            top sign-off
                                           14 of 20         19 of 20              19 of 20
Lines, branches                            90%              100%, 99.7%           100%, 99.8%           top sign-off
========================================== ================ ===================== ===================== ====================

The damaged inputs of the four-slice checks failed as they must: the floorplan with slices at x = 8.64 um and a moved
west pin, thinned and missing parasitics in flat timing, a cut dump and the wrong window in idle power, a strip
cluster removed from the spare field (reach 49.68 and 49.76 um), and bounds of 833 ps. The worst setup and hold paths
of both four-slice tops' sign-offs are in runs/paths/cse_top4-base.txt and runs/paths/cse_top4-varlen.txt.

The released grades
-------------------

Both grades were built by the same scripts as the derivative, with its RTL units read from rtl/release-1.1 in the
eight-slice tops. Their GDS, netlists and parasitics equal their releases' sums: release 1.1's for the 1.125 GHz grade
(views/release-1.1.sums, from a clean build of 459d0cf) and release 1.2's for the 1.2 GHz grade (views/release-1.2.sums,
from the clean release build of 8f2bc1d). ``check-release-sums-bad`` failed a changed resistance in each grade's
damaged copy and passed a new date. The ECO'd tops passed the frozen check against their rebuilt base layers as in
release 1.1. Their figures are therefore those of releases 1.1 and 1.2 (runs/release-1.1.rst, runs/release-1.2.rst),
and every project check passed again in both revisions of both grades, with the idle ratios of those releases
(12.54% and 11.78% at 1.125 GHz, 12.41% and 12.01% at 1.2 GHz).

Open, skipped or missed
-----------------------

- The base-layer tops of the 1.125 GHz grade stay open on the four pending rows of the known fault; they are not
  released.
- Repeater recovery hands on Vt and size swaps at the four-slice top, but the keep-out holds 94% and 95% of its
  repeaters at their size, so 4 (``base``) and 0 (``varlen``) are resized (runs/recovery.rst). The eight-slice tops and
  both varlen slices keep their Vt swaps alone, as released.
- The sign-off's notes that limit what it judged are those of release 1.0 (runs/release-1.0.rst): typical-only SRAM
  views, LVS traced without device extraction, no antenna rules in the kit, equivalence with ``scan_en`` at 0, one
  set of RC rules for the slow and the fast corner.

Times on this machine
---------------------

Step 1 took 131 minutes on 15 cores, two revisions side by side and the 1.2 GHz grade first (about 45 minutes). The
four-slice top's layout took about 2 minutes a revision and its sign-off about 25 minutes with 7 cores, after the
ECO'd top's, in each 1.125 GHz revision.
