Top placement
=============

The top was placed on its 667.456 x 206 um floorplan with the eight slices as blocks, read from the views of the
placed ``base`` slice (its LEF and a slow-corner Liberty written in a session of its own). Slices 4 to 7 are mirrored
about the x axis. The top's own logic (16,801 synthesized cells) sits in the spine, with the configuration, framing,
CRC and export FIFO at the west end and the merge nodes under their columns.

================================ ===================
Figure                           Value
================================ ===================
Placed cells                     23,537
Placed cell area                 4,183 um2
Setup WNS, TNS                   +75.8 ps, 0
Hold WNS (ideal clocks)          +22.1 ps
Slew, capacitance, fanout        0 violations
Widest channel                   10.368 um, no cells
================================ ===================

The worst paths are the CRC's data terms in the framer, which the RTL already splits into a term stage and a state
stage:

.. code-block:: text

   slack_ps  cells  startpoint                                   endpoint
       75.8     11  u_framer.expect_descriptor_q                 u_framer.u_crc.term_q[7]
       77.2     11  u_framer.main_data_q[53]                     u_framer.u_crc.term_q[20]
       82.6     15  u_export_fifo.flush_request_q                u_export_fifo.write_space_q

Paths inside the slices are not in these figures; the slice's own placement covers them, and flat timing across the
hierarchy comes with routing. The slice views rest on the typical-only SRAM models, so the boundary slack is an
estimate.

The floorplan check passed every item of the top:

.. code-block:: text

   PASS pin sides: 613 of 613 pins on their edge
   PASS channels: widest 10.368 um (at most 12.0), 0 cells inside
   PASS scan balance clk: 3 chains (want 3) of 2499 2499 2500 flops (spread 1, at most 1)
   PASS scan chain 35: 164 flops on clk_export

The early sign-off of the top, on its synthesized netlist with the slices as black boxes, passed lock, sdc,
constrained and exceptions.
