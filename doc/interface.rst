Skiddaw-CSE interface
=====================

Skiddaw-CSE counts bytes and packets for the 64 ports of the switch, in eight slices of 256 counters. You update counters
through eight update ports, configure thresholds and classes and start snapshots through a 32-bit configuration channel,
and receive the exported deltas as framed records on a 128-bit export stream. This document gives everything that is
seen at the ports of ``cse_top`` and of ``cse_slice``, and it is the reference from which the testbench and the reference
model are written. The four-slice engine ``cse_top4`` differs only as `Four-slice engine`_ gives.

A *transfer* on a valid/ready interface completes at a rising edge of its clock where both ``valid`` and ``ready`` are
high. Cycle numbers count rising edges of ``clk`` unless the export clock is named. Every valid/ready interface follows
the usual rules: a source that raises ``valid`` keeps it and its data stable until the transfer completes, and never
waits for ``ready`` before raising ``valid``. A sink may wait for ``valid`` before it raises ``ready``, so a DMA block
or host that holds ``exp_ready`` or ``cfg_out_ready`` low until it sees a beat is served like any other.

Top-level ports
---------------

========================= ====== =========== ==========================================================
Port                      Dir    Clock       Meaning
========================= ====== =========== ==========================================================
``clk``                   in     \-          Core clock, 1.125 GHz
``clk_export``            in     \-          Export clock, 1.0 GHz, asynchronous to ``clk``
``rst_n``                 in     async       Core reset, active low
``rst_export_n``          in     async       Export reset, active low
``updK_valid``            in     clk         Update of slice K (K = 0 to 7) is offered
``updK_ready``            out    clk         Slice K accepts an update
``updK_index[7:0]``       in     clk         Counter within slice K
``updK_bytes[23:0]``      in     clk         Byte increment, unsigned
``updK_packets[7:0]``     in     clk         Packet increment, unsigned
``cfg_in_valid``          in     clk         Configuration word offered
``cfg_in_ready``          out    clk         Configuration word accepted
``cfg_in_data[31:0]``     in     clk         Command packet word
``cfg_out_valid``         out    clk         Response word offered
``cfg_out_ready``         in     clk         Response word accepted
``cfg_out_data[31:0]``    out    clk         Response packet word
``exp_valid``             out    clk_export  Export beat offered
``exp_ready``             in     clk_export  Export beat accepted
``exp_data[127:0]``       out    clk_export  Frame beat
``exp_first``             out    clk_export  The beat is a frame header
``exp_last``              out    clk_export  The beat is a frame trailer
``scan_en``               in     \-          Scan shift enable, low in functional mode
``scan_in[35:0]``         in     \-          Scan chain inputs
``scan_out[35:0]``        out    \-          Scan chain outputs
========================= ====== =========== ==========================================================

Either clock may run at any frequency up to its rating and at any phase to the other, and the export due time (see
`Export flow control`_) holds while ``clk_export`` runs at no more than twice the frequency of ``clk``.

``exp_first`` is not in the first plan of the ports. It was added because counter data can take any value, so without it
a collector that lost the end of a frame cannot find the next header (see `Resets`_).

Scan chains 4K to 4K+3 run through slice K. Chains 32 to 34 hold the top's ``clk`` registers and chain 35 its
``clk_export`` registers, so no chain changes clock. In functional mode ``scan_en`` is low and the scan inputs are ignored.

Counters and updates
--------------------

Each slice holds 256 counters, each a 64-bit byte count and a 64-bit packet count. An update adds ``updK_bytes`` to the
byte count and ``updK_packets`` to the packet count of counter ``updK_index`` of slice K. Both counts wrap modulo
2\ :sup:`64`. Every accepted update is applied exactly once, whatever the other traffic, and updates to one counter
are applied in the order in which they were accepted, including updates in consecutive cycles.

``updK_ready`` is high in every cycle outside a reset, a sweep and a scan. While slice K scans, it is low in exactly one
cycle of each scan slot of four cycles, so the slice accepts at least three updates in four. When the scan waits for
staging space (see `Snapshots`_), no slot is taken and ``updK_ready`` stays high.

An accepted update reaches the live counter memory within 5 cycles (3 in this design). The effect is seen only through
snapshots, so the latency is checked by an assertion in the RTL rather than at the ports.

Snapshots
---------

A SNAPSHOT command freezes every counter of every slice at one point. If the command word is accepted on ``cfg_in`` at
edge 0, the snapshot holds every update accepted at edges up to and including edge 3, on every port, and no update
accepted at edge 4 or later. The slices receive ``snap_start`` together, in the cycle between edges 3 and 4.

The slices then scan their 256 counters in index order. For each counter, the *delta* is the frozen value minus the
counter's *last-exported* value, for bytes and for packets separately, modulo 2\ :sup:`64`. The counter *passes* when
its byte delta is at least the byte threshold of its class, or its packet delta is at least the packet threshold of its
class. A passing counter becomes a record in the slice's staging buffer, and its last-exported value becomes the frozen
value at that moment. A counter that does not pass keeps its last-exported value, so its delta goes on growing until a
later snapshot exports it.

When the last counter of every slice has been handled and every record is in staging, the top sends the snapshot-done
status on ``cfg_out``. From the acceptance of the command word to the cycle in which ``cfg_out_valid`` first shows the
done status, at most 1,040 cycles pass while staging has room and ``cfg_out_ready`` is high. This count is the figure
``snapshot_cycles``.

A slice's staging holds 64 rows of 256 bits. Each frame starts on a new row and takes ceil(b / 256) rows for b bits of
records, and its header is kept apart from the rows. The scan takes a slot only while a row is free for every counter
in flight, the new one included, and a row is free again once the drain has read it. When the scan waits for a row,
the done status is later by the time waited. A full frame takes at most 9 rows in either revision, so a slice whose
staging is empty when the snapshot starts takes at least 113 scan slots before its scan stops, even with the export
stream stopped. Every slice takes exactly 256 scan slots for each snapshot before the done status is sent. Records
leave staging for the export stream while the scan goes on and after it.

Snapshots are numbered from 0 after each core reset, in the order of their acceptance. The top is *busy* from the
acceptance of a SNAPSHOT until its done status has been accepted on ``cfg_out``. A SNAPSHOT that arrives while the top is
busy is answered at once with the status BUSY and has no other effect. A new snapshot may start while records of the
previous one are still in staging; they are exported first.

Configuration packets
---------------------

The configuration channel carries command packets on ``cfg_in`` and response packets on ``cfg_out``, one 32-bit word a
transfer. The first word of a packet is its command word, and only WRITE_THRESHOLD has further words. The words of a
packet may be separated by idle cycles.

Command word
~~~~~~~~~~~~

=========== ==============================================================================================
Bits        Field
=========== ==============================================================================================
31:28       Opcode
27:25       Slice (0 to 7)
24          All slices (writes only; ignored by reads)
23:20       Class (0 to ``THRESHOLD_CLASSES`` - 1), for the threshold commands and WRITE_CLASS
19:17       Reserved, 0
16          Threshold kind: 0 bytes, 1 packets
15:8        Counter index, for the class commands
7:0         Reserved, 0
=========== ==============================================================================================

A command ignores the fields that it does not use.

======= ================= ============== ==============================================================
Opcode  Command           Words in       Effect and response
======= ================= ============== ==============================================================
0x1     WRITE_THRESHOLD   3              Words 2 and 3 are bits 63:32 and 31:0 of the new threshold.
                                          Response: one word, status OK.
0x2     READ_THRESHOLD    1              Response: three words, the status word then bits 63:32 and
                                          31:0 of the threshold.
0x3     WRITE_CLASS       1              Sets the class of one counter. Response: one word, status OK.
0x4     READ_CLASS        1              Response: one word, the class in bits 3:0.
0x5     SNAPSHOT          1              Starts a snapshot. Response: the done status, or BUSY at once.
0x6     READ_STATUS       1              Response: one word, the status fields below.
other   \-                1              Response: one word, status BAD_OPCODE.
======= ================= ============== ==============================================================

Response word
~~~~~~~~~~~~~

=========== ==============================================================================================
Bits        Field
=========== ==============================================================================================
31:28       Opcode of the command answered
27:24       Status: 0 OK, 1 BUSY, 2 BAD_OPCODE, 3 BAD_ARGUMENT
23:18       Reserved, 0
17          READ_STATUS: a snapshot is in progress (the top is busy)
16          READ_STATUS: reserved, 0
15:0        SNAPSHOT done status and READ_STATUS: the snapshot number. READ_CLASS: the class in bits 3:0.
            Otherwise 0.
=========== ==============================================================================================

READ_STATUS returns in bits 15:0 the number of the last accepted snapshot, or 0xFFFF when none has been accepted
since the core reset. Snapshot numbers wrap modulo 2\ :sup:`16`, so READ_STATUS also returns 0xFFFF after snapshot
0xFFFF. Its word is built in the cycle it is first offered on ``cfg_out``, so it never shows busy after
the done status has been sent. The done status of a snapshot is a response word with opcode 0x5, status OK, and the snapshot's
number. Error responses are always one word: a READ_THRESHOLD with an error returns no data words.

The following are answered with an error and change nothing. When a command has more than one fault, BAD_ARGUMENT
is reported before BUSY. A command is judged busy or not at the edge that accepts its last word, and a SNAPSHOT
accepted at the same edge as the done status is still answered BUSY.

- a class at or above ``THRESHOLD_CLASSES`` in a threshold or class command: BAD_ARGUMENT;
- WRITE_THRESHOLD or WRITE_CLASS while the top is busy: BUSY (the data words of WRITE_THRESHOLD are still taken);
- SNAPSHOT while the top is busy: BUSY;
- an unknown opcode: BAD_OPCODE, and the packet is taken to be one word long.

Reads are answered while the top is busy. A write that targets all slices with bit 24 writes the same value to every
slice, and is answered once.

Ordering
~~~~~~~~

Commands are taken one at a time. ``cfg_in_ready`` is low for at least two cycles after each accepted word, so the
channel takes at most one word every three cycles. After the last word of a command, ``cfg_in_ready`` stays low until
the command's response, if it has one now, has been accepted on ``cfg_out``. With ``cfg_out_ready`` high, the first
word of a response is offered within 16 cycles of the edge that takes the command's last word. Outside a reset and the
sweep, ``cfg_in_ready`` is high whenever no command is in progress. A SNAPSHOT accepted without error has no immediate
response, so further commands are taken during its scan. The done status is an extra response. It never splits a
multi-word response, and when it and a command response would first be offered in the same cycle, the done status is
sent first.

Registers
---------

Each slice holds its own configuration, which the configuration packets reach by slice number.

================================ ======= ======== ===========================================================
Register                         Width   Reset    Use
================================ ======= ======== ===========================================================
byte threshold, per class        64      1        A counter passes if its byte delta is at least this
packet threshold, per class      64      1        or its packet delta is at least this
class map, per counter           4       0        The counter's class (only the low bits that
                                                  ``THRESHOLD_CLASSES`` needs are stored; reads return them
                                                  zero-extended)
================================ ======= ======== ===========================================================

With the reset thresholds of 1, a snapshot exports exactly the counters that changed since their last export. A
threshold of 0 exports every counter at every snapshot. ``THRESHOLD_CLASSES`` is 16 in this design, so every 4-bit class is valid.

Records
-------

Each passing counter gives one record. Records are written most significant bit first.

Fixed records (revision ``base``) are 144 bits:

=========== ============================================
Bits        Field
=========== ============================================
143:136     Counter index
135:128     Class, zero-extended
127:64      Byte delta
63:0        Packet delta
=========== ============================================

Variable records (revision ``varlen``) drop the leading zero bytes of each delta. A record is 16 to 144 bits:

================== ========================================================================
Field              Content
================== ========================================================================
8 bits             Counter index
4 bits             Byte length LB, the number of bytes of the byte delta that follow (0 to 8)
4 bits             Packet length LP (0 to 8)
8 LB bits          The byte delta's low LB bytes, most significant first
8 LP bits          The packet delta's low LP bytes, most significant first
================== ========================================================================

LB is the smallest number of bytes that holds the delta, so a delta of 0 has LB = 0 and a delta of 0x100 has LB = 2.

Frames
------

The export stream carries frames. A frame holds records of one slice and one snapshot: at most 16 of them, in counter
order. A slice closes a frame when it holds 16 records, and closes a shorter last frame at the end of its scan. A slice
with no passing counter sends no frame for that snapshot. The frames of one slice leave in order, while the order of
frames from different slices is not specified.

A frame is a header beat, the payload beats and a trailer beat. ``exp_first`` is high with the header and ``exp_last``
with the trailer, and both are low on payload beats.

=========== ==============================================================================================
Bits        Header field
=========== ==============================================================================================
127:120     0xC5, frame type
119:116     Record format: 0 fixed (``base``), 1 variable (``varlen``)
115:112     Slice number (0 to 7)
111:96      Snapshot number
95:80       Sequence number: frames sent on the export stream since the core reset, modulo 2\ :sup:`16`
79:72       Record count, 1 to 16
71:64       Payload beat count
63:0        0
=========== ==============================================================================================

The payload is the frame's records back to back. Beat j carries bits 128j to 128j+127 of this string, with its first
bit in ``exp_data[127]``, and the last beat is filled with zeros. A frame of n fixed records has ceil(144 n / 128)
payload beats, so a full frame has 18.

The trailer holds zeros in bits 127:32 and the frame's CRC in bits 31:0, as the 32-bit value that the standard
defines (the check value of the ASCII string "123456789" is 0xCBF43926). The CRC is CRC-32 of IEEE 802.3 (polynomial
0x04C11DB7, reflected, initial value and final XOR 0xFFFFFFFF) over the header and payload beats, each beat taken as 16
bytes from ``exp_data[127:120]`` to ``exp_data[7:0]``.

The sequence number of a frame is one more than that of the frame before it, also when the frame before it was cut by
an export reset, so a collector sees every loss as a gap.

Export flow control
-------------------

``exp_valid`` may drop between the beats of a frame. When ``exp_ready`` stays low, the export FIFO fills, then the
merge, then the slices' staging, and then each scan waits. Updates are never held up by the export stream beyond the
slot schedule above.

The export port holds one beat, and it loads the next beat without waiting for ``exp_ready``, so a stopped stream still
offers a beat whenever one is due. Frames that were in staging when a done status was sent count as due from 32 export
cycles after that status. If ``exp_ready`` has then been low for at least 32 export cycles while such a frame is still
to be sent, ``exp_valid`` is high at the first edge at which ``exp_ready`` is high again, and the beat is accepted at
that edge.

Resets
------

Each reset input is synchronized to its own clock for both assertion and release, so a domain enters and leaves reset
at a rising edge of its clock and its outputs never change between edges. The clocks must run during a reset. At power
up both resets must be low together for at least 16 cycles of each clock. In operation a reset input must stay low for
at least two cycles of its own clock.

When a reset input falls, its domain's ``ready`` and ``valid`` outputs fall no later than the sixth rising edge of the
domain's clock after the fall, so no transfer completes on that domain's ports at the seventh edge or later, and the
logic behind a port enters reset only after the port has stopped. Transfers in the cycles before are taken as usual
and may be lost in the reset.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` clears the whole core domain: every counter, every last-exported value, the thresholds and the class map (to
their reset values), every slice's staging buffer, the snapshot number, the sequence number and the busy flag. A
snapshot in progress ends with no done status, and a response not yet sent is lost.

After the release, each slice writes zeros into its live counters and its last-exported values (256 cycles). All
``updK_ready`` and ``cfg_in_ready`` stay low until every slice has finished, and rise together in one cycle, so the
first update or command is taken at the 264th rising edge of ``clk`` after ``rst_n`` rises, or the 265th when the
release comes too close to the first edge. A SNAPSHOT taken then is served in full.

The export domain keeps running. The export FIFO is emptied, so the frame in flight on the export stream is cut:
``exp_valid`` falls within 8 export cycles after the seventh rising edge of ``clk`` that follows the fall of ``rst_n``,
no trailer follows, and the next beat is a header with ``exp_first`` high and sequence number 0.

Export reset alone
~~~~~~~~~~~~~~~~~~

``rst_export_n`` clears the export port and empties the export FIFO. ``exp_valid`` stays low during the reset. The frame
that was leaving the top is cut, and the top drops the rest of that frame as it arrives from its slice, so none of the
frame's records are sent again. The frames in the export FIFO, which holds 16 beats, are lost with the frame being cut,
and each lost frame leaves its gap in the sequence numbers. Every other record in the slices' staging survives and is
exported after the reset in whole frames, the first beat being a header with ``exp_first`` high. The sequence numbers
go on from before the reset.

The core domain keeps running: updates, configuration and scans go on. While the export stream is stopped, scans may
wait for staging space.

The export FIFO is reset on both sides together, whichever domain resets. Its pointers are never set to zero while the
other side can see them: each side stops, the read side empties the FIFO one entry a cycle, and only then does the
write side start again.

Collector rules
~~~~~~~~~~~~~~~

A collector drops any unfinished frame when it sees ``exp_first``, checks each frame's CRC, and counts a gap in the
sequence numbers as lost frames. After a core reset the sequence number restarts at 0.

Where requests meet
-------------------

=============================================== ======================================================================
Case                                            Outcome
=============================================== ======================================================================
Updates to one counter in consecutive cycles,   Each is applied once, in order, with the bypasses of the update
or two cycles apart                             pipeline.
An update to a counter in the cycle of its      The exported value is the frozen one. The update applies to the live
own scan slot, or just before or after it       counter and counts in the next snapshot.
Update accepted at edge 3 or edge 4 after       Edge 3 belongs to the snapshot, edge 4 to the next.
the SNAPSHOT command
Second SNAPSHOT while busy                      BUSY response; no effect.
Threshold or class write while busy             BUSY response; no effect.
Threshold or class read while busy              Answered normally.
Staging full                                    The scan waits; updates keep three cycles in four.
Export back-pressure                            As for staging full, once the FIFO and merge are full.
``exp_ready`` low with a frame due              ``exp_valid`` stays high, so a beat is accepted at the first edge at
                                                which ``exp_ready`` returns (see `Export flow control`_).
Done status and a command response together     The done status first; it never splits a response.
Two slices with a frame ready                   Either order; frames are never interleaved.
=============================================== ======================================================================

Slice ports
-----------

The slice is hardened once and placed eight times. The top connects the update ports straight through, registers every
other signal next to the slice, and gives every slice the same depth from the top's logic.

============================== ====== ==============================================================================
Port                           Dir    Meaning
============================== ====== ==============================================================================
``clk``                        in     Core clock
``rst_n``                      in     Synchronous reset from the top's reset tree, active low
``scan_en``                    in     Scan shift enable
``scan_in[3:0]``               in     Scan chain inputs
``scan_out[3:0]``              out    Scan chain outputs
``upd_valid``                  in     Update offered
``upd_ready``                  out    Update accepted
``upd_index[7:0]``             in     Counter
``upd_bytes[23:0]``            in     Byte increment
``upd_packets[7:0]``           in     Packet increment
``snap_start``                 in     High for one cycle: freeze at the next edge and scan
``snap_done``                  out    High for one cycle when every record of the snapshot is in staging
``sweep_busy``                 out    High from reset until the sweep of the slice's memories is over
``cfg_valid``                  in     Register access to this slice
``cfg_write``                  in     1 write, 0 read
``cfg_addr[9:0]``              in     Register address (below)
``cfg_wdata[31:0]``            in     Write data
``cfg_rvalid``                 out    Read data valid, two cycles after a read access
``cfg_rdata[31:0]``            out    Read data
``drain_valid``                out    Beat of a slice frame offered
``drain_ready``                in     Beat accepted
``drain_data[127:0]``          out    Beat
``drain_last``                 out    Last beat of the slice frame
============================== ====== ==============================================================================

After a reset, ``upd_ready`` rises two cycles after ``sweep_busy`` falls.

Register addresses: ``cfg_addr[9]`` = 0 selects a threshold, with ``cfg_addr[5:2]`` the class, ``cfg_addr[1]`` the kind
(0 bytes, 1 packets) and ``cfg_addr[0]`` the half (0 bits 31:0, 1 bits 63:32). ``cfg_addr[9]`` = 1 selects the class
map entry ``cfg_addr[7:0]``, whose class is in ``cfg_wdata[3:0]`` and ``cfg_rdata[3:0]``. A threshold address has
``cfg_addr[8:6]`` at zero and a class map address has ``cfg_addr[8]`` at zero. Addresses outside these
return zero and ignore writes; the top never sends them.

A slice frame is a descriptor beat followed by the frame's payload beats, with ``drain_last`` on the last payload beat.
The descriptor has the layout of the header with the slice number and the sequence number at zero; the merge fills in
the slice number and the framer the sequence number. A slice raises ``drain_valid`` for a frame only when the whole
frame is in its staging buffer, so once the merge takes a descriptor, the payload follows without waiting for the scan.

The drain port loads the next beat of a staged frame without waiting for ``drain_ready``, so a sink that waits for
``drain_valid`` before it raises ``drain_ready`` is served like any other. When a whole frame is in staging, or a frame
has been started, and ``drain_valid`` is low, ``drain_valid`` is high within 3 cycles whatever the level of
``drain_ready``. The 3 cycles cover a row read of the staging buffer that waits behind two packer writes. A beat and its
``drain_last`` are held unchanged until the beat is accepted.

Four-slice engine
-----------------

``cse_top4`` is the engine of the 25.6 Tb/s switch: four slices of 256 counters for its 32 ports, behind the same
configuration channel and export stream. Everything above holds for it with four slices in place of eight, and this
section gives only what differs.

========================= ====== =========== ==========================================================
Port                      Dir    Clock       Meaning
========================= ====== =========== ==========================================================
``updK_*``                \-     clk         As above, for K = 0 to 3 only
``scan_in[19:0]``         in     \-          Scan chain inputs
``scan_out[19:0]``        out    \-          Scan chain outputs
Every other port          \-     \-          As above
========================= ====== =========== ==========================================================

Scan chains 4K to 4K+3 run through slice K. Chains 16 to 18 hold the top's ``clk`` registers and chain 19 its
``clk_export`` registers.

Slices 0 and 1 form the north row and slices 2 and 3 the south row. The rates and latencies are unchanged: one update a
cycle at each slice outside scans and three in four during a scan, at most 1,040 cycles from the acceptance of a
SNAPSHOT to its done status, ``snap_start`` at all four slices at the same edge, and the 5-cycle update latency. The
done status waits for all four slices. Records, frames, the CRC and the configuration words keep their formats, and
the slice field of a command, a record header or a frame header keeps its width and carries 0 to 3.

A threshold or class command can name a slice that does not exist. It is answered like a class out of range:

- READ_THRESHOLD or READ_CLASS with slice 4 to 7, whatever bit 24 holds (reads ignore it): one BAD_ARGUMENT word and
  no data words;
- WRITE_THRESHOLD or WRITE_CLASS with slice 4 to 7 and bit 24 clear: one BAD_ARGUMENT word, sent after the two data
  words of WRITE_THRESHOLD have been taken;
- in both cases BAD_ARGUMENT is reported before BUSY, no slice is accessed, and the next command is taken as usual.

A write with bit 24 set reaches all four slices and ignores the slice field, and SNAPSHOT and READ_STATUS ignore it
too.
