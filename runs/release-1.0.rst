Release 1.0
===========

Release 1.0 is commit 5141db6. Its design files are those of commit c44b34f; 5141db6 adds the sign-off figures that
a recording run of c44b34f wrote to runs/signoff.csv, which the release runs compare their own figures with. Every
figure below comes from one build of 5141db6, made in a clean checkout with an empty build folder. The checkout lay
where the sign-off's lock check judges it, and the check passed in every run (2 of 2 items).

How it was run
--------------

=== ============================================== ===================================================================
#   Command, in the clean checkout of 5141db6      Result
=== ============================================== ===================================================================
1   ``make -j2 signoff SIGNOFF_CORES=7``:          **SIGNOFF PASS** for all four configurations, both revisions'
    synthesis, layout, the four sign-offs and the  checks passed, and the outlines and pins compared equal; 106 min
    project's checks, both revisions side by side
2   ``signoff run signoff/<level>.toml -D          **SIGNOFF PASS** for all four. Three ran side by side (51 to 74
    revision=<revision> --release``, each into     min); the first ``cse_top-base`` run was killed by the kernel's
    its own folder on the build of step 1: the     out-of-memory killer and ran again with ``-j 8``
    tops with ``-j 6``, the slices with ``-j 2``   (54 min)
3   ``make handoff REVISION=base``, then           31 files for each revision; both manifests name commit
    ``REVISION=varlen``, on the build of step 1,   5141db6ed58b724dcc0bb24e11d26068fe8b5f0f, without ``-dirty``; 3 min
    while step 2 ran
=== ============================================== ===================================================================

``git status`` was empty before step 1 and after the last release run. The recording run that wrote the figures was
``make -j2 signoff SIGNOFF_RECORD=--record SIGNOFF_CORES=13`` in a clean checkout of c44b34f, which took the
revisions in turn and passed in the same way; its final GDS files are byte for byte those of the release build.

Verdicts
--------

.. code-block:: text

   # step 1, make -j2 signoff
   SIGNOFF PASS cse_slice-base: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cse_slice-varlen: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cse_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cse_top-varlen: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: base passed at both levels with the project's checks
   signoff: varlen passed at both levels with the project's checks
   compare-pins: cse_slice has the same outline and pins in base and varlen
   compare-pins: cse_top has the same outline and pins in base and varlen

   # step 2, signoff run --release
   SIGNOFF PASS cse_slice-base: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cse_slice-varlen: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cse_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cse_top-varlen: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every target, both revisions
----------------------------

Sign-off figures are the release runs' (the same as step 1's); slacks are worst slacks on the extracted layouts, with
5% OCV on cells and nets and 10% on the SRAMs. Flat figures are ``make flat-timing`` on both levels' final netlists and
parasitics, with the slices' own wires.

========================================== ================ ===================== ===================== ====================
Target (block implementation spec.)        Limit            ``base``              ``varlen``            Run
========================================== ================ ===================== ===================== ====================
Setup at SS, routed slice                  888.89 ps        +30.3 ps              +23.6 ps              slice sign-off
Hold at FF, routed slice                   0 ps slack       +10.5 ps              +9.4 ps               slice sign-off
Setup at SS, routed top                    888.89 ps        +27.5 ps              +34.4 ps              top sign-off
Hold at FF, routed top                     0 ps slack       +7.5 ps               +5.9 ps               top sign-off
Flat setup, func, SS / TT                  0 ps slack       +12.5 / +143.5 ps     +11.9 / +143.1 ps     flat timing
Flat setup, shift, SS / TT                 0 ps slack       +460.9 / +601.9 ps    +413.3 / +575.4 ps    flat timing
Flat hold, func and shift, FF / TT         0 ps slack       +7.8 / +13.0 ps       +6.1 / +12.7 ps       flat timing
Core skew, flat, SS / TT / FF              100 ps           59.6 / 46.0 / 42.2 ps 54.9 / 39.1 / 38.8 ps flat timing
Export-domain skew, flat, SS / TT / FF     80 ps            8.9 / 9.1 / 9.5 ps    5.4 / 10.0 / 12.9 ps  flat timing
Slice clock-pin slew at TT                 60 ps            35.3 ps               38.6 ps               slice sign-off
Snapshot, command to done status           1,040 cycles     1,037                 1,037                 top bench
Snapshot, ``snap_start`` to ``snap_done``  \-               1,031                 1,031                 slice bench
Updates accepted outside / during scans    100% / 75%       100% / 75%            100% / 75%            both benches
IR drop, slice / top                       1% / 2%          0.67% / 1.14%         0.67% / 1.15%         sign-offs
Idle against full-load cell power          15%              12.75%                13.03%                idle power
Standard cells, full load / idle           \-               33.447 / 4.265 mW     33.674 / 4.386 mW     idle power
DRC, LVS, router and GDS checks            clean            clean, both levels    clean, both levels    sign-offs
Equivalence, netlist and RTL               proved           both levels           both levels           sign-offs
SLVT share of cells, slice / top           32%              2.5% / 1.4%           1.5% / 2.5%           cell checks
Flops behind clock gates, slice / top      85%              99.9% / 96.7%         99.9% / 96.7%         cell checks
Slice utilization, placed / routed         54% (varlen)     51.6% / 55.1%         54.6% / 57.6%         utilization
Die area, slice                            13,800 um2       13,799.8 um2          13,799.8 um2          slice goal
Die area, top                              144,171 um2      144,170.5 um2         144,170.5 um2         top goals
Logic cells, slice / top (synthesis)       48,000 / 32,000  21,246 / 16,796       22,638 / 16,796       sign-offs
Placed cells, slice / top                  \-               25,895 / 30,827       27,163 / 31,679       sign-offs
Line / branch coverage, slice              90%              100% / 100%           100% / 100%           slice sign-off
Line / branch coverage, top                90%              100% / 99.7%          100% / 99.8%          top sign-off
Mutants, slice: all / control              85% / 70%        26/30 / 20/20         26/30 / 20/20         slice sign-off
Mutants, top: all / control                85% / 70%        29/30 / 19/20         29/30 / 17/20         top sign-off
Same outline and pins, both revisions      identical        identical, both       identical, both       compare-pins
========================================== ================ ===================== ===================== ====================

The sign-off's power figure of the whole top at full load, memories included, is 500.3 mW (``base``) and 500.7 mW
(``varlen``); of a slice, 62.1 and 62.2 mW.

The project's checks
--------------------

Step 1 ran each of them on the final layouts of both revisions, and each check's bad input, which must fail, failed:

============================ ============================================================ ============================
Check                        What it found, ``base`` and ``varlen``                       Bad input, failed as it must
============================ ============================================================ ============================
``checks``: cells            Vt mix, gated flops, clock layers (M4 to M6 slice, M4 to M7  ``check-cells-bad``
                             top), signal layers, at both levels
``checks``: scan shift       every chain of both levels shifted, 1,440 or 1,441 flops a   ``scan-shift-bad`` (chain 2
                             chain in the slice                                           cut)
``checks``: reset            four-state reset of RTL, slice netlist and the whole chip    ``reset-x-bad``
``flat-timing``              six runs (func and shift at SS, TT and FF) passed            ``flat-timing-bad`` (thinned
                                                                                          and missing parasitics)
``idle-power``               12.75% and 13.03% of full load                               ``idle-power-bad`` (truncated
                                                                                          dump, wrong window)
``slice-utilization``        51.6% and 54.6% placed, 55.1% and 57.6% routed               \-
``hold-buffers``             2,176 and 2,055 in the slice, 5,790 and 6,567 in the top     \-
``recover-bad``              \-                                                           the margin above the
                                                                                          layout's slack
``compare-pins``             same outline and pins in both revisions, both levels         ``compare-pins-bad``
============================ ============================================================ ============================

Repeater recovery in this build (runs/recovery.rst): both slices handed on Vt and size swaps (824 and 1,059 repeaters
changed), and both tops the Vt swaps alone (787 and 868), because their size swaps left 5 and 8 paths under the top's
margin after four rounds of taking swaps back.

Hand-off
--------

``make handoff`` wrote ``build/handoff-base`` and ``build/handoff-varlen``, each of 31 files: the two levels' GDS
(the top's with the eight slices merged), LEF abstracts, Liberty at SS, TT and FF, routed netlists, SPEF for each
corner name, the constraints of each level, mode and corner, and ``manifest.txt`` with 30 checksums
(doc/integration.rst). Both manifests open with::

  # Commit: 5141db6ed58b724dcc0bb24e11d26068fe8b5f0f

and ``grep -v '^#' manifest.txt | sha256sum --check`` passed in both folders. The target's own checks passed: the
top's GDS places ``cse_slice`` eight times with the slice's own contents and outline, and each stand-alone
constraint file reproduced the port slacks of its mode and corner (1,186 at the top in each).

Open, skipped or missed
-----------------------

- Nothing is listed in signoff/pending, and no target is missed.
- The first release runs were started from a clean checkout of c44b34f on the recording build. Their ``record`` check
  failed, because the figures committed at c44b34f were those of the earlier closure build (the slice's bench
  windows, cell count, endpoints and wire length had changed). That is why the release commit is 5141db6, which
  commits the new figures; those runs were stopped and are not part of the release.
- The first ``cse_top-base`` release run of step 2 ended about four minutes in, with exit status 137: with four
  release runs and the hand-off side by side, the kernel's out-of-memory killer stopped its 7.7 GB process. It was run
  again with ``-j 8`` on the same checkout and build once the hand-off had ended, and that run is the one above.
- ``signoff run --release`` refuses ``--only``, so the slice's mutant check under ``--release`` is shown by the whole
  release runs above, not by runs of that check alone.
- Size swaps of the repeater recovery are not used at the top (above); the tops keep their repaired sizes.
- Notes that the sign-off itself printed and that limit what it judged: the SRAMs have typical timing views only, so
  paths through them are estimates; the kit has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
  pins without extracting devices; the kit has no antenna rules; equivalence is proved with ``scan_en`` at 0 and the
  scan outputs left out, and the scan chains are checked by the project's shift check; one set of RC rules serves
  the slow and the fast corner, so the three SPEF files of a level are the same extraction.
- Idle-power activity is zero-delay, so glitch power is left out.

Times on this machine
---------------------

In step 1, on 15 cores with both revisions side by side: each level's layout stages took 4 to 8 minutes (the slice
240 and 318 s, the top 493 and 476 s, of which repeater recovery took 107, 164, 356 and 351 s); a slice's sign-off
took 21 to 22 minutes and a top's 61 to 62 minutes with 7 cores, most of it in DRC; the project's checks took about
10 minutes a revision. The recording run of c44b34f, with 13 cores a sign-off and the revisions in turn, took
117 minutes after its layouts.
