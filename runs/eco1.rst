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
