Release 1.2
===========

Release 1.2 is commit 8f2bc1d. It holds both speed grades. The 1.125 GHz grade is release 1.1's mask set, unchanged:
the spares' slices and the ECO'd tops ``cse_top-base-eco1`` and ``cse_top-varlen-eco1``, with the base-layer tops
``cse_top-base`` and ``cse_top-varlen`` built and judged beside them. The 1.2 GHz grade is a mask set of its own,
``cse_slice_1200-base``, ``cse_slice_1200-varlen``, ``cse_top_1200-base`` and ``cse_top_1200-varlen``, closed at
833.33 ps from the fixed RTL with the spare field and the strips' clusters, in the outline and pins of release 1.1
(runs/speed-1200.rst).

Every figure below comes from one build of 8f2bc1d, made in a clean checkout (``git clone``) with an empty build
folder, where the sign-off's lock check judges it. The lock check passed in every run.

How it was run
--------------

=== ============================================== ===================================================================
#   Command, in the clean checkout of 8f2bc1d      Result
=== ============================================== ===================================================================
1   ``make -j2 signoff SIGNOFF_RELEASE=--release`` All ten configurations judged: the eight released ones SIGNOFF
                                                   PASS under ``--release``, the two base-layer tops SIGNOFF OPEN on
                                                   exactly their pending rows. Every project check passed in all four
                                                   revisions, pins compared equal within and between the grades, and
                                                   the 1.125 GHz views equalled release 1.1's sums. Exit status 0;
                                                   134 min
2   ``make GRADE=1200 handoff`` in each revision,  31 files in each of the four hand-offs; every manifest names its
                                                   grade and commit 8f2bc1d4605e59f36db9b36a38e495ddb66bafbb, without
                                                   ``-dirty``, and ``sha256sum --check`` passed on each; every
                                                   damaged hand-off failed as it must. Under 5 min
    then ``make handoff`` (1.125 GHz) in each
    revision, and ``make handoff-bad``
=== ============================================== ===================================================================

``git status`` was empty before step 1 and after step 2. No run of the release build recorded figures. The release
runs' record check compared each configuration's main figures with runs/signoff.csv and passed.

Verdicts
--------

.. code-block:: text

   # step 1, make -j2 signoff SIGNOFF_RELEASE=--release
   SIGNOFF PASS cse_slice_1200-base: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cse_slice_1200-varlen: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cse_top_1200-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: 1200-base passed at both levels with the project's checks
   SIGNOFF PASS cse_top_1200-varlen: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: 1200-varlen passed at both levels with the project's checks
   SIGNOFF PASS cse_slice-base: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cse_slice-varlen: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF OPEN cse_top-base (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN cse_top-varlen (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cse_top-base-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: base passed at both levels and on the ECO'd top with the project's checks
   SIGNOFF PASS cse_top-varlen-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: varlen passed at both levels and on the ECO'd top with the project's checks

The runs of the slices, the ECO'd tops and the 1.2 GHz tops carried ``--release``. Those of the base-layer tops did
not, because they keep the fault of release 1.0 by design; each failed only the ``config`` bench run at step
``status_after_done`` and the coverage, mutant and gate-level checks that need that run.

The 1.2 GHz grade
-----------------

The four configurations' figures equal those of the development build of a108ba1 in runs/speed-1200.rst, and their
GDS, netlists and parasitics are the same files byte for byte. Sign-off figures are the release runs'; flat, power,
cell and spare figures are the project's checks in step 1.

========================================== ================ ===================== ===================== ====================
Target                                     Limit            ``base``              ``varlen``            Run
========================================== ================ ===================== ===================== ====================
Setup at SS, slice                         833.33 ps        +18.6 ps              +24.4 ps              slice sign-off
Hold at FF, slice                          0 ps slack       +10.3 ps              +9.4 ps               slice sign-off
Setup at SS, top                           833.33 ps        +11.5 ps              +30.9 ps              top sign-off
Hold at FF, top                            0 ps slack       +9.1 ps               +7.0 ps               top sign-off
Flat setup, func, SS / TT                  0 ps slack       +10.2 / +128.4 ps     +14.6 / +132.8 ps     flat timing
Flat setup, shift, SS                      0 ps slack       +399.7 ps             +426.6 ps             flat timing
Flat hold, both modes, FF / TT             0 ps slack       +9.2 / +15.7 ps       +5.8 / +11.1 ps       flat timing
Core skew, flat, SS / TT / FF              100 ps           78.1 / 45.1 / 40.3 ps 56.0 / 44.7 / 45.6 ps flat timing
Export-domain skew, flat, SS / TT / FF     80 ps            4.7 / 6.9 / 8.0 ps    5.0 / 9.2 / 12.0 ps   flat timing
Reset and crossing bounds                  833 ps           833 ps, both modes,   833 ps, both modes,   check-bounds
                                                            every corner          every corner
Slice clock-pin slew at TT                 60 ps            44.0 ps               35.6 ps               slice sign-off
Snapshot, command to done status           1,040 cycles     1,037                 1,037                 top bench
IR drop, slice / top                       1% / 2%          0.70% / 1.18%         0.80% / 1.18%         sign-offs
Idle against full-load cell power          15%              12.41%                12.01%                idle power
SLVT share, slice / top                    18% (grade)      1.9% / 2.6%           1.8% / 2.3%           cell checks
Spare field, top: share / reach            1.1 to 2.0% /    1.30% / 25.97 um      1.30% / 26.05 um      check-spares
                                           30 um
Slice utilization, placed / routed         54% (varlen)     52.6% / 55.7%         55.1% / 58.6%         utilization
Logic cells, slice / top (synthesis)       48,000 / 32,000  21,390 / 16,858       22,744 / 16,858       sign-offs
Outline and pins against the other         identical        identical, both       identical, both       compare-pins,
revision and the 1.125 GHz grade                            levels                levels                compare-pins-grades
========================================== ================ ===================== ===================== ====================

The worst setup and hold paths of the two 1.2 GHz tops' release sign-offs, in both modes, are in
runs/paths/cse_top_1200-base.txt and runs/paths/cse_top_1200-varlen.txt, taken from this build's reports by
scripts/worst_paths.py after the release. runs/speed-1200.rst holds only the paths of release 1.1's layouts timed at
833.33 ps, before the grade's closure.

The 1.125 GHz grade
-------------------

The 1.125 GHz grade was built by the same scripts as the 1.2 GHz one. Its GDS, netlists and parasitics equal release
1.1's, which views/release-1.1.sums holds from a clean build of 459d0cf:

.. code-block:: text

   release-sums: all 12 views equal the release
   check-release-sums-bad: a parasitics file with a new date passed as it must
   check-release-sums-bad: a changed resistance failed as it must

The ECO'd tops passed the frozen check against their rebuilt base layers as in release 1.1, with no cell added,
removed, resized or moved.

The 1.125 GHz figures are therefore release 1.1's (runs/release-1.1.rst), and its project checks passed again in both
revisions.

Hand-off
--------

``make GRADE=1200 handoff`` wrote ``build/handoff_1200-base`` and ``build/handoff_1200-varlen``, and ``make handoff``
wrote ``build/handoff-base`` and ``build/handoff-varlen``, 31 files each (doc/integration.rst). The 1.125 GHz
hand-offs take the ECO'd tops as the top, the 1.2 GHz ones ``cse_top_1200-REV``. Each manifest opens with its grade
and the release commit, for example::

  # Skiddaw-CSE hand-off, revision base
  # Speed grade: 1.2 GHz (core clock 833.33 ps)
  # Commit: 8f2bc1d4605e59f36db9b36a38e495ddb66bafbb

The stand-alone constraints of the 1.2 GHz grade write its budgets, which its constraint files give as variables, as
numbers, and each reproduced the port slacks of its mode and corner.

Open, skipped or missed
-----------------------

- The base-layer tops of the 1.125 GHz grade stay open on the four pending rows of the known fault; they are not
  released.
- The repeater recovery's size swaps fail at both tops of both grades and in both varlen slices, which keep
  only their Vt swaps.
- The sign-off's notes that limit what it judged are those of release 1.0 (runs/release-1.0.rst): typical-only SRAM
  views, LVS traced without device extraction, no antenna rules in the kit, equivalence with ``scan_en`` at 0, one
  set of RC rules for the slow and the fast corner.
- The documents of 8f2bc1d give the 1.2 GHz varlen idle ratio as 11.97%, a figure read from a run before the last
  clock-tree change. This build and the later documents give 12.01%.

Times on this machine
---------------------

Step 1 took 134 minutes on 15 cores, two revisions side by side and the 1.2 GHz grade first. The 1.2 GHz slices'
layout stages took about 2 minutes and the tops' 3, the slices' sign-offs about 8 minutes and the tops' about 25 with
7 cores each; the 1.125 GHz revisions took about 83 minutes. Memory in use read at most 31 GB of 47 in the few
readings taken.
