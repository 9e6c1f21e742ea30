Release 1.1
===========

Release 1.1 is commit 459d0cf. It adds the spare-cell field to both levels of both revisions (runs/spare-cells.rst)
and fixes the READ_STATUS busy fault of release 1.0 as a metal-only ECO of the base-layer tops (runs/eco1.rst). The
released design is, in each revision, the slice with its spare field and the ECO'd top: ``cse_slice-base``,
``cse_slice-varlen``, ``cse_top-base-eco1`` and ``cse_top-varlen-eco1``. The base-layer tops ``cse_top-base`` and
``cse_top-varlen`` are built and judged beside them, since the ECO starts from them, and stay open on the known fault.

The design files of 459d0cf are those of commit 63d8239, which lets the slice's clock-tree stage move gate chains
below their gates up to 70 ps of parent slew at SS (runs/idle-power.rst). 459d0cf adds the figures that recording
runs of the varlen configurations on a build of 63d8239 wrote to runs/signoff.csv, and drops the varlen idle-power row
from signoff/pending. The base rows of runs/signoff.csv are those of the development build at 992153a; the rule left
the base slice's tree as it was, and this build reproduced them.

Every figure below comes from one build of 459d0cf, made in a clean checkout (``git clone``) with an empty build
folder. The checkout lay where the sign-off's lock check judges it, and the lock check passed in every run.

How it was run
--------------

=== ============================================== ===================================================================
#   Command, in the clean checkout of 459d0cf      Result
=== ============================================== ===================================================================
1   ``make -j2 signoff                             The slices and the ECO'd tops: **SIGNOFF PASS** under
    SIGNOFF_RELEASE=--release``: synthesis,        ``--release``. The base-layer tops: SIGNOFF OPEN on exactly the
    layout, the ECO, the six sign-offs and the     four pending rows of the known fault. The project's checks passed
    project's checks, both revisions side by side, in both revisions, and the two revisions' outlines and pins
    7 cores a sign-off                             compared equal. Exit status 0; 72 min
2   ``make handoff REVISION=base``, then           31 files for each revision; both manifests name commit
    ``REVISION=varlen``, and ``make handoff-bad``  459d0cfb984db90856f3158213cd9cf36742b63f, without ``-dirty``, and
                                                   ``grep -v '^#' manifest.txt | sha256sum --check`` passed in both;
                                                   every damaged hand-off failed as it must. Under 3 min
=== ============================================== ===================================================================

``git status`` was empty before step 1 and after step 2. No run of the release build recorded figures; the release
runs' record check compared each configuration's main figures with runs/signoff.csv and passed, and every figure
that the file holds came out equal.

Verdicts
--------

.. code-block:: text

   # step 1, make -j2 signoff SIGNOFF_RELEASE=--release
   SIGNOFF PASS cse_slice-base: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cse_slice-varlen: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF OPEN cse_top-base (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN cse_top-varlen (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cse_top-base-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: base passed at both levels and on the ECO'd top with the project's checks
   SIGNOFF PASS cse_top-varlen-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: varlen passed at both levels and on the ECO'd top with the project's checks
   compare-pins: cse_slice has the same outline and pins in base and varlen
   compare-pins: cse_top has the same outline and pins in base and varlen

The runs of the slices and of the ECO'd tops carried ``--release``; those of the base-layer tops did not, because the
release bars allow nothing open and those tops keep the fault by design. Each base-layer top failed only the
``config`` bench run, at step ``status_after_done`` (``response 0x60020002, expected 0x60000002``), and the
coverage, mutant and gate-level checks that need that run to pass.

Every target, both revisions
----------------------------

Sign-off figures are the release runs' (slacks are worst slacks on the extracted layouts, with 5% OCV on cells and
nets and 10% on the SRAMs). Flat figures are ``make flat-timing`` on the ECO'd top's and the slice's final netlists
and parasitics; idle power is ``make idle-power`` on the same.

========================================== ================ ===================== ===================== ====================
Target (block implementation spec.)        Limit            ``base``              ``varlen``            Run
========================================== ================ ===================== ===================== ====================
Setup at SS, routed slice                  888.89 ps        +28.3 ps              +26.4 ps              slice sign-off
Hold at FF, routed slice                   0 ps slack       +10.6 ps              +8.5 ps               slice sign-off
Setup at SS, ECO'd top                     888.89 ps        +48.0 ps              +19.2 ps              top sign-off
Hold at FF, ECO'd top                      0 ps slack       +8.1 ps               +7.9 ps               top sign-off
Flat setup, func, SS / TT                  0 ps slack       +15.1 / +162.4 ps     +15.2 / +153.3 ps     flat timing
Flat setup, shift, SS / TT                 0 ps slack       +511.6 / +639.5 ps    +481.5 / +620.3 ps    flat timing
Flat hold, func and shift, FF / TT         0 ps slack       +8.1 / +13.7 ps       +8.7 / +14.6 ps       flat timing
Core skew, flat, SS / TT / FF              100 ps           46.8 / 43.2 / 45.4 ps 51.3 / 38.9 / 34.5 ps flat timing
Export-domain skew, flat, SS / TT / FF     80 ps            8.9 / 12.0 / 13.6 ps  5.7 / 11.0 / 13.8 ps  flat timing
ECO'd top against its base layers          metal only       0 cells added,        0 cells added,        top sign-off
                                                            removed, resized or   removed, resized or   ``frozen``
                                                            moved; 6 nets         moved; 6 nets
                                                            rerouted              rerouted
ECO'd top's netlist against the fixed RTL  proved           proved                proved                top sign-off
Slice clock-pin slew at TT                 60 ps            35.3 ps               37.7 ps               slice sign-off
Snapshot, command to done status           1,040 cycles     1,037                 1,037                 top bench
IR drop, slice / top                       1% / 2%          0.68% / 1.14%         0.67% / 1.15%         sign-offs
Idle against full-load cell power          15%              12.54%                11.78%                idle power
Standard cells, full load / idle           \-               33.231 / 4.166 mW     33.840 / 3.986 mW     idle power
DRC, LVS, router and GDS checks            clean            clean, both levels    clean, both levels    sign-offs
SLVT share of cells, slice / top           32%              1.3% / 0.8%           1.3% / 2.2%           cell checks
Flops behind clock gates, slice / top      85%              99.9% / 96.7%         99.9% / 96.7%         cell checks
Spare cells, slice / top share             about 1%         1.15% / 1.00%         1.09% / 1.04%         check-spares
Slice utilization, placed / routed         54% (varlen)     52.5% / 55.5%         55.4% / 58.6%         utilization
Die area, slice / top                      13,800 / 144,171 13,799.8 /            13,799.8 /            sign-off goals
                                           um2              144,170.5 um2         144,170.5 um2
Logic cells, slice / top (synthesis)       48,000 / 32,000  21,252 / 16,802       22,644 / 16,802       sign-offs
Placed cells, slice / top                  \-               26,099 / 34,539       27,615 / 32,691       sign-offs
Line / branch coverage, slice              90%              100% / 100%           100% / 100%           slice sign-off
Line / branch coverage, ECO'd top          90%              100% / 99.7%          100% / 99.8%          top sign-off
Mutants, slice: all / control              85% / 70%        26/30 / 20/20         26/30 / 20/20         slice sign-off
Mutants, ECO'd top: all / control          85% / 70%        29/30 / 19/20         29/30 / 17/20         top sign-off
Same outline and pins, both revisions      identical        identical, both       identical, both       compare-pins
                                                            levels                levels
ECO'd top's outline and pins against its   identical        identical             identical             compare-pins-eco
base layers and release 1.0
========================================== ================ ===================== ===================== ====================

The sign-off's power figure of the whole top at full load, memories included, is 500.1 mW (``base``) and 500.8 mW
(``varlen``); of a slice, 62.1 and 62.3 mW.

The project's checks
--------------------

Step 1 ran each of them on the final layouts of both revisions, the top's checks on the ECO'd top, and each check's
bad input failed as it must: ``checks`` (Vt mix, gated flops, clock and signal layers, scan shift through every
chain, the four-state reset check), ``check-spares`` with ``check-spares-bad`` (a moved, a removed and a used spare,
a design flop renamed into the field), ``flat-timing`` with ``flat-timing-bad``, ``idle-power`` with
``idle-power-bad``, ``slice-utilization``, ``hold-buffers``, ``recover-bad``, ``compare-pins-eco``, and last
``compare-pins`` with ``compare-pins-bad``. All passed in both revisions.

Hand-off
--------

``make handoff`` wrote ``build/handoff-base`` and ``build/handoff-varlen``, 31 files each: the slice's and the ECO'd
top's GDS (the top's with the eight slices merged), LEF abstracts, Liberty at SS, TT and FF written one corner a
session, routed netlists, SPEF for each corner name, the stand-alone constraints of each level, mode and corner, and
``manifest.txt`` (doc/integration.rst). Both manifests open with::

  # Commit: 459d0cfb984db90856f3158213cd9cf36742b63f

and name ``build/cse_top-REV-eco1`` as the top's layout. Each stand-alone constraint file reproduced the port slacks
of its mode and corner (516 or 524 at the slice, 1,146 or 1,186 at the top).

The first release build, at 3e067c9
-----------------------------------

A first clean-checkout build of release 1.1 was made at commit 3e067c9, before the chain-move rule, by the same
commands. It gave SIGNOFF PASS under ``--release`` for all four released configurations and SIGNOFF OPEN on the known
fault for the base-layer tops, and every figure that runs/signoff.csv then held came out equal, with the six final
GDS files byte for byte those of the development build. Its ``varlen`` project checks failed on idle power:

.. code-block:: text

   FAIL idle ratio: design: standard-cell power 5.819 mW idle against 35.594 mW at full load, 16.35% (at most 15%)
   signoff: failed: checks-varlen

so ``make signoff`` exited with status 2 before the pin comparison, which passed when run by hand on that build. Its
hand-off wrote both revisions with manifests naming 3e067c9319009dd42fd595ad1bd39b7a8f77ed8f. The varlen figures of
that build were: slice setup +22.8 and hold +8.5 ps, top setup +19.6 and hold +7.6 ps, flat setup +13.5 ps at SS and
hold +8.1 ps at FF, core skew 53.5 ps at SS. That build is not the release: 63d8239 then brought varlen idle power
under the limit, and 459d0cf is the release commit. Its base figures are those of this build, and the base revision's
three final GDS files are the same byte for byte.

Open, skipped or missed
-----------------------

- The base-layer tops are open on the four pending rows of the known fault, as planned; they are not released.
- The top's strips hold no spare cells (runs/spare-cells.rst).
- Notes that the sign-off printed and that limit what it judged are those of release 1.0 (runs/release-1.0.rst):
  typical-only SRAM views, LVS traced without device extraction, no antenna rules in the kit, equivalence with
  ``scan_en`` at 0 and scan outputs left out, one set of RC rules for the slow and the fast corner.
- Idle-power activity is zero-delay, so glitch power is left out.

Times on this machine
---------------------

In step 1, on 15 cores with both revisions side by side: the layout stages took 88 and 109 s for the slices and
184 and 178 s for the base-layer tops, and the metal-only ECO stage 20 and 23 s (``base``, ``varlen``); the slices'
sign-offs took about 7 minutes, the base-layer tops' 30 minutes and the ECO'd tops' 31 to 32 minutes, with 7 cores
each; the project's checks ran beside the top sign-offs. Memory in use, sampled once a minute, peaked at 38.2 GB of
47, while both base-layer tops' sign-offs and both revisions' checks ran. The recording runs of 63d8239 took 9
minutes for the varlen slice and 33 minutes for the two varlen tops side by side.
