Top route 2: equal leaves, the ECO round and the last edits
===========================================================

The top rebuilt from synthesis on the views of slice r6, whose clock pin stands 22 um from the slice centre
toward the band (``slice route 3``). The slice r7 that followed changed only cells inside the slice, with the
same LEF and insertion delay, so the top's GDS was merged again with r7's and sign-off reads r7's views. A
``make`` from a clean checkout builds the top on r7's views straight away.

Tree after clock tree synthesis (placement parasitics, SS, est.)
-----------------------------------------------------------------

All eight leaves now come out at the same length, and the tap spread fell from 17.4 to 10.7 ps::

    Tap ingress  at    1.86  173.07, leaf  71.00 um against  71.06 um to the slice pins
    Tap steer    at  106.01  135.27, leaf  70.97 um against  71.06 um to the slice pins
    Tap band     at  106.38  135.54, leaf  71.05 um against  71.24 um to the slice pins
    Tap egress   at  209.95  173.07, leaf  70.05 um against  71.24 um to the slice pins

============================  ====================  ====================
tap                           top route 1 (ps)      top route 2 (ps)
============================  ====================  ====================
``u_slice0`` to ``u_slice3``  229.4 to 232.4        221.1 to 223.0
ingress, steer, band,         216.2, 224.3, 224.1,  216.0, 212.8, 212.3,
egress                        214.9                 215.1
spread                        17.4                  10.7
============================  ====================  ====================

The gated branches still reach their registers later than the slice's 244.8 ps insertion below its pin:
ingress 274.9 ps, band 272.3 ps and egress 304.8 ps on the mean (est.), so the flop skew across the
hierarchy rests on flat timing.

Routing and the ECO rounds
--------------------------

Global routing had no overflow (13% of the M2 to M7 capacity). Detailed routing took 21 passes, the last 15
on one stubborn violation (8,166, 1,426, 1,089, 75, 9, 6, 6, then 1 until the 21st pass cleared it). The
ECO round of ``flow/lib/eco.tcl`` (see ``slice route 3``) then ran twice:

========  ==================  =========================================  ==============
round     extracted wires     repair                                     nets rerouted
========  ==================  =========================================  ==============
1         setup +15.9, hold   12 slew buffers, 116 hold buffers          420
          -26.2 ps
2         setup +17.2, hold   6 hold buffers (the reset synchroniser's   21
          -17.6 ps            first stage)
========  ==================  =========================================  ==============

Last edits
----------

The first sign-off of this layout (stopped once its timing checks were read) found two misses that the
flow's own timing did not show::

    fail slew/func/SS: 2 pins over; worst u_reset_sync/_5_/A2 0.4755 ns (at most 0.32)
    fail removal/func/FF: -0.002664 ns (at least 0), core_rst_n to u_reset_sync/stage1$_DFF_PN0_/RESETN

``scan_mode`` had no input buffer, because ``buffer_ports`` leaves an input under case analysis alone, and
its pin at the die's south edge drove the reset synchroniser and the four slices through 62 fF of wire.
The removal check counts the reset input's budget from a register about 40 ps earlier on the tree than the
synchroniser, which sits on the steer tap's always-on branch. ``flow/toe_top/eco_final.tcl`` is a stage of
its own on the routed database (``make eco-toe_top``): it puts a BUFx6f on ``scan_mode`` at the first row
above the pin and two BUFx2 ahead of the reset input buffer, legalises them (at most 1.4 um of movement),
routes the 20 touched nets again and refills. Recovery on the same path had over 400 ps to spare.
