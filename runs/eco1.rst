READ_STATUS busy fix (ECO 1)
============================

Release 1.0 answers a READ_STATUS with the busy bit (bit 17) still set when the READ_STATUS was decoded while the
done status of a snapshot waited in the output register. The interface builds the status word in the cycle it is
first offered on ``cfg_out``, so it must never show busy after the done status. Release 1.1 fixes the RTL and makes
the same change in the tops' metal only, on the base layers that carry the spare-cell field (runs/spare-cells.rst).

The fault
---------

A SNAPSHOT has no response of its own, so ``cfg_in_ready`` rises again while the snapshot runs. When its done status
is loaded into the output register and ``cfg_out_ready`` is low, a READ_STATUS is accepted and decoded. The receiver
builds its word at decode from ``word_busy_q``, the busy flag at the accepting edge, and the transmitter keeps it in
``job_word_q``. The done status leaves first, which clears the busy flag, and the status word follows with bit 17 set.
The existing held-done case sent a SNAPSHOT first, whose BUSY response kept the channel closed until after the done
status, so it never reached this order.

The bench case ``status_after_done`` in tb/tb_cse.sv, a step of the ``config`` run, holds ``cfg_out_ready`` low when
the done status is offered, has a READ_STATUS accepted behind it, releases the channel and checks the order and
contents of both words. The sign-off allows a bench of 12 runs, so the case is part of ``config``, next to the held
done status it extends. On the release 1.0 RTL of the configuration path (``make sim SIM_DESIGN=cse_top-base``) it
fails::

    [11314.5 ns] READ_STATUS behind a held done status
    [21459.0 ns] done status 0x50000002 offered with cfg_out_ready low
    BENCH FAIL at 21482.053 ns: response 0x60020002, expected 0x60000002
    [21483.8 ns] responses in order: 0x50000002, 0x60020002
    BENCH FAIL at 21483.829 ns: status word 0x60020002 shows the top busy after the done status

The ``varlen`` revision fails on the same lines at 9748 ns.

The fix
-------

The transmitter takes bit 17 of the word it loads as the busy flag will be after the load edge, busy and not
``done_accepted``, in place of the decoded bit. The receiver's ``busy`` output becomes an input of the transmitter.
A new SNAPSHOT cannot be accepted while a response is outstanding, so the flag can only fall between decode and load,
and the masked bit is the whole fix. It needs three gates and no register. Wherever the load word took
``job_word_q[17]`` (the plain word and the READ_CLASS word, whose bit 17 is 0), it now takes
``job_word_q[17] && busy && !done_accepted``, which is exactly the function that the metal ECO builds.

The RTL of release 1.0's configuration path is kept in rtl/release-1.0 (``cse_cfg_tx`` and ``cse_top``). The
base-layer tops (``cse_top-base``, ``cse_top-varlen``) are synthesized from it, and the ECO'd tops
(``cse_top-base-eco1``, ``cse_top-varlen-eco1``) from rtl/.

Other fields built at decode
----------------------------

Every response field that the receiver builds at decode was read against the interface's rule for it.

=============================== ================================================ ===========================================
Field                           Built from                                       Finding
=============================== ================================================ ===========================================
READ_STATUS bit 17 (busy)       ``word_busy_q`` at decode                        The fault above
READ_STATUS bits 15:0           ``snap_number_q`` at decode                      Changes only when a SNAPSHOT is accepted,
                                                                                 which cannot happen while a response is
                                                                                 outstanding, so decode and first offer agree
Status BUSY of WRITE_THRESHOLD, ``word_busy_q`` at decode                        The interface judges a command busy at the
WRITE_CLASS and SNAPSHOT                                                         edge that accepts its last word, which is
                                                                                 what decode uses
Status BAD_ARGUMENT, BAD_OPCODE The command word                                 Fixed by the command
READ_CLASS and READ_THRESHOLD   Slice reads issued at decode, loaded as they     Commands are served one at a time, so no
data                            arrive                                           write can reach the entry in between
Done status                     ``snap_number`` when loaded                      Built when offered
=============================== ================================================ ===========================================

The patch
---------

``flow/cse_top.eco1.tcl`` names the signals by register and port, and ``flow/metal_eco.tcl`` finds their nets in the
base-layer database by query. In both revisions the QN net of ``u_cfg_tx.job_word_q[17]`` has three loads: two inputs
of one OA332 gate, which builds bit 17 of the load word, and the scan input of the next flop on the chain, which stays.
``done_accepted`` exists inverted as the output of one OR3 whose inputs the stage traces back to QN of
``cfg_out_valid``, QN of ``out_done_q`` and the inverted ``cfg_out_ready``. The nearest cluster with a free NOR2 and
NAND2 is 7.2 um from the patched logic.

================================== ============================================================================
Change                             Connections
================================== ============================================================================
``spare_2_1_nor`` (NOR2x1)         A cut from the tie ``spare_2_1_low`` and joined to QN of ``job_word_q[17]``;
                                   B cut from the tie and joined to QN of ``busy_q``; Y drives the new net
                                   ``eco1_status_busy`` (``job_word_q[17] && busy_q``)
``spare_2_1_nand`` (NAND2x1)       A cut from the tie and joined to ``eco1_status_busy``; B cut from the tie and
                                   joined to the inverted ``done_accepted``; Y drives the new net
                                   ``eco1_status_busy_n``
OA332 of bit 17, inputs B2 and B3  Cut from QN of ``job_word_q[17]`` and joined to ``eco1_status_busy_n``, the
                                   same polarity as before
``spare_2_1`` tie cell             Keeps its other loads and stays in place
================================== ============================================================================

No instance is added, removed, moved or resized, and the stage fails if one is (``make top-eco1-bad`` shows it
failing on a moved, a resized, a removed and an added cell and on a patched pin left on its old net). The nets that
lose a pin (QN of ``job_word_q[17]`` and the tie) lose their wires and are routed again, and the nets that only gain a
pin keep their wires and get a branch. The patch nets are routed on M2 to M4 only. Without that limit the router took
M5 and V4 for one net of ``varlen``.

Rerouted nets and layers
------------------------

The stage compares the shapes of every net, special nets and fill included, with ``frozen.start.odb`` layer by layer.
In both revisions exactly the six ECO nets changed, and no neighbour or clock wire moved.

======================== ===================== ==================================================
Net                      Role                  Layers changed
======================== ===================== ==================================================
QN of job_word_q[17]     loads moved, read     M1, M2, M3, V1, V2
QN of busy_q             read                  M1, M2, M3, V1, V2
inverted done_accepted   read                  M1, M2, M3, V1, V2
``eco1_status_busy``     new                   M1, M2, V1
``eco1_status_busy_n``   new                   M1 to M4, V1 to V3
``spare_2_1_low``        tie, loads cut        M1 to M4, V1 to V3
======================== ===================== ==================================================

V0, V4, M5 and everything above are unchanged, and the frozen check of ``cse_top-REV-eco1`` keeps them.

Timing at every corner
----------------------

The stage times ``frozen.start.odb`` and its result at every corner on extracted wires, with the slices' views
(``reports/eco1_timing.txt`` of the release build of 459d0cf, where the varlen slice has its final clock tree). Worst
slack in ps, total negative slack 0 everywhere:

============ ====================== ====================== ====================== ======================
Corner       ``base`` setup         ``base`` hold          ``varlen`` setup       ``varlen`` hold
============ ====================== ====================== ====================== ======================
SS           63.1, unchanged        21.1, unchanged        26.1, unchanged        22.0, unchanged
TT           162.2, unchanged       13.7, unchanged        153.8, unchanged       14.6, unchanged
FF           209.7, unchanged       8.6 to 8.5             215.5, unchanged       8.7, unchanged
============ ====================== ====================== ====================== ======================

The worst path through the patch ends at ``u_cfg_tx.cfg_out_data[17]``, with 130.4 ps (``base``) and 48.0 ps
(``varlen``) of setup slack at SS and 32.9 and 40.3 ps of hold slack at FF. The 0.1 ps of hold lost in ``base`` is on
a scan path near the patch, ``u_cfg_tx.read_first_q[31]``, which does not pass through it. These are the flow's
figures. The sign-off's are below.

Sign-off of the ECO'd tops
--------------------------

Both ECO'd tops were signed off in the development build by recording runs (runs/signoff.csv); the varlen ECO'd top
again after the varlen slice's clock-tree change of 63d8239, whose figures the table gives. ``frozen`` compares
``final.def`` with ``frozen.start.def``, the base-layer top's final DEF; the flow's newer database format is not read
by the sign-off's tools, so the stage keeps a DEF copy beside ``frozen.start.odb``.

=============================== ========================= =========================
Figure                          ``cse_top-base-eco1``     ``cse_top-varlen-eco1``
=============================== ========================= =========================
Verdict                         SIGNOFF PASS (third run)  SIGNOFF PASS, and PASS
                                                          under ``--release``
cells added / removed           0 / 0                     0 / 0
cells resized / moved           0 / 0                     0 / 0
nets rerouted                   6, the stage's ECO nets   6, the stage's ECO nets
Layers kept by ``frozen``       V0, V4 to V9, M5 to M9,   V0, V4 to V9, M5 to M9,
                                Pad                       Pad
Setup at SS / hold at FF        +48.0 / +8.07 ps          +19.2 / +7.91 ps
equiv, rtl                      PASS (fixed RTL)          PASS (fixed RTL)
Gate-level bench (gatesim)      PASS, ``config`` too      PASS, ``config`` too
Coverage, lines / branches      100% / 99.7%              100% / 99.8%
Mutants, all / control          29/30, 19/20              29/30, 17/20
=============================== ========================= =========================

The first recording run of ``cse_top-base-eco1`` started while the slice's own run was still in progress, so its
levels check found no passing slice run and its power and IR drop left out the slices; only ``levels`` failed. A
second run was killed by the kernel for lack of memory, with four top runs and the CI test on the machine at once.
The third run gave SIGNOFF PASS. The release builds of 3e067c9 and of 459d0cf, the release commit (runs/release-1.1.rst),
gave SIGNOFF PASS under ``--release`` for both ECO'd tops, with the figures above. The base-layer tops are open only on the four rows of signoff/pending:
``bench``, ``coverage``, ``mutants`` and ``gatesim`` fail on the ``config`` run, as the known fault must, and every
other check passes.
