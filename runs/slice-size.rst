Slice size and outline
======================

The first complete slice RTL synthesized to 17,050 cells at 8 threshold classes, 29% under the planned 24,000. Its
placement on the first outline of 142 x 88 um reached 47.5% utilization and +43.6 ps of setup slack. The plan lets
``THRESHOLD_CLASSES`` move from 4 to 16 to bring the slice to its planned size, so it was set to 16, the largest
accepted value.

At 16 classes the slice synthesized to 20,637 cells in ``base`` and 22,686 in ``varlen``. Placed on the old outline,
``varlen`` filled 64.7% of the free area, 10 points over the 54% that the specification asks for with the final RTL.
The outline was widened so that ``varlen`` lands at 54% and ``base`` near 50%, as the plan derives: 156.816 x 88 um.
The height stays at 88 um, set by the 84 um banks.

============================ ============= ============= ============= =============
Figure                       8 classes,    16 classes,   16 classes,   16 classes,
                             142 um,       142 um,       156.816 um,   156.816 um,
                             base          varlen        base          varlen
============================ ============= ============= ============= =============
Synthesized cells            17,050        22,686        20,637        22,686
Placed cells                 20,774        27,035        24,593        27,186
Placed cell area (um2)       3,006         4,091         3,784         4,096
Utilization                  47.5%         64.7%         49.9%         54.0%
Setup WNS (ps)               +43.6         +30.9         +41.1         +51.2
============================ ============= ============= ============= =============

The worst placed path of ``base`` runs from the delta register to the threshold decision through the 16-way class
select (23 cells, +41.1 ps). The next ones are the drain's row counter from ``drain_ready`` (+49.6 ps) and the bitmap
lookup of the update pipeline (+49.8 ps):

.. code-block:: text

   slack_ps  cells  startpoint                                         endpoint
       41.1     23  u_record_path.u_delta.delta_packets[2]             u_record_path.u_threshold.record_pass
       49.6     13  drain_ready                                        u_record_path.u_staging.read_row[5]
       49.8     12  u_upd_port.read_index[5]                           u_update_pipe.add_copy

The floorplan check of the widened slice passes all its items, among them:

.. code-block:: text

   PASS utilization: 49.9% (target 50% within 4 points; cells 3784.4 um2 over 7581.3 um2)
   PASS pin sides: 264 of 264 pins on their edge
   PASS scan balance clk: 4 chains (want 4) of 1376 1376 1376 1376 flops (spread 0, at most 1)
   PASS routing layers: signals up to M6 (settings M2-M6), limit M6

Not run: the clock tree, routing and any sign-off step beyond ``--early``. The early sign-off of the placed ``base``
slice passed lock, placement (taps), sdc, constrained and exceptions.
