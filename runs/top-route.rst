Top clock tree, routing and first sign-off run
==============================================

The first route of the top, on the 667.456 x 206 um floorplan with a 20 um spine and views taken from the placed
slice, did not close: 870 tracks of global-route overflow after repair, 88 router violations and -27.5 ps of setup
on the extracted layout. The congestion map put nearly all of the overflow in horizontal edges at x = 80 to 180 um
and y = 90 to 115 um, where the framer, CRC, export FIFO and first merge nodes sit and the slices' drain buses
enter the spine. Those rows asked for about 1,000 horizontal tracks, and a 20 um spine offers about 875 on M2, M4
and M6 at a 10% reserve. The router's violations sat at the west-edge M6 pins, which met the M6 straps that run to the
die edge, and in the south strip, where the top's M5 straps landed 0.153 um from twelve slice update pins.

The fixes went into the next run together: a 30 um spine (216 um die height), west pins on M4 alone, a column pitch
of 164.16 um (38 strap pitches) with the M5 strap offset moved off the update pins, and slice views written from the
routed slice with propagated clocks and extracted parasitics, one corner a session.

======================== ============================ ================= ===================== ==================
Run                      Global-route overflow        Setup after GR    Extracted setup /     Router violations
                         (first / after repair)       repair (ps)       hold (ps)
======================== ============================ ================= ===================== ==================
206 um, placed-slice     703 / 870                    -64.2             -27.5 / +5.6          88
views
216 um, routed-slice     0 / 2                        -6.1              +14.9 / -0.2          0
views, hold margin 10
======================== ============================ ================= ===================== ==================

A tree with a 40 ps sink slew and 24-sink clusters read 26.7 ps of skew at the clock-tree stage but 45 ps once routed,
and failed setup, so the default tree was kept. The top's own registers see 59.3 ps of skew at SS (a step between the
two halves of the tree's first split near x = 300 um) and 27.0 ps at FF, against the plan's 30 ps share; the slices'
clock pins plus their insertion delay lie -21.0 to -5.0 ps from the top registers' mean at SS. The export clock's
skew is 11.7 ps at SS and 15.2 ps at FF.

The first whole sign-off of the top failed three checks:

.. code-block:: text

   FAIL  gatesim      cse_snap_ctrl.sv:68: Assertion failed in tb_cse.dut.u_u_slice0.u_snap_ctrl.second_snapshot
   FAIL  slack        hold/func/FF: -0.002562 ns (at least 0), upd0_valid to u_slice0/upd_valid
   FAIL  crossings    unlisted/func: 2127 crossings with no [[crossing]] entry

The assertion fired from the random start of the gate-level run, before the reset had acted, and now waits for the
first reset. The crossings are now listed in the top's configuration, each with its reason. The hold miss is on the
update input of slice 0, whose setup and hold window is only 15 to 30 ps wide at the slice pin; a hold repair that
was allowed to break setup left -33 ps of setup at global route and was not kept. Those three checks have not been
run again on the changed configuration and RTL.
