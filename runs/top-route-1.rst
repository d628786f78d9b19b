Top route 1: the H-tree and the first routed top
================================================

The first run of ``toe_top`` past placement, with the H-tree script (``flow/toe_top/htree.tcl``) and the
top's clock stage (``flow/toe_top/clock.tcl``), on the slice of ``slice route 2``. The top was synthesised
and placed against the views of the placed slice, and its tree was built and padded against the views of the
slice after global routing (insertion 254.0 ps at SS). The routed slice's views (insertion 241.6 ps) were
read from the final report on, so the top's trees are padded about 12 ps past the slice's own insertion. The
pin positions and the LEF are the same in all three. To land in time, the ECO round after detailed routing
(``flow/toe_top/eco.tcl``) was left out of this run, so the top is timed as the router left it. ``make``
runs that round.

Tree after clock tree synthesis (placement parasitics, SS, est.)
-----------------------------------------------------------------

The script placed the root buffer at the die centre, the branch buffers at the column centres and the four
top taps at the corners of their zones. The outer leaves stay short, because the die edge ends them::

    Tap ingress  at    1.92  173.07, leaf  70.89 um against  93.06 um to the slice pins
    Tap steer    at  106.30  120.42, leaf  86.14 um against  93.06 um to the slice pins
    Tap band     at  106.41  120.42, leaf  86.12 um against  93.24 um to the slice pins
    Tap egress   at  209.95  173.07, leaf  70.05 um against  93.24 um to the slice pins
    Flops clocked from a tap other than their scan zone's: 0

============================  =======================================================
tap                           arrival at SS (ps)
============================  =======================================================
``u_slice0`` to ``u_slice3``  229.4, 228.8, 232.4, 232.2
ingress, steer, band,         216.2, 224.3, 224.1, 214.9
egress
spread                        17.4, against 15
============================  =======================================================

Below the taps the always-on branches were padded to the slice's insertion with one to four BUFx4 each
(242.5 to 258.9 ps mean from the tap). The gated branches could not be padded down: the band's gate
(3,116 sinks) reaches its registers at 283.9 ps and the egress gate at 302.9 ps, against 254.0 ps in the
slice. The SRAM clocks hang on their own BUFx12f at the ingress and egress gates.

Routing
-------

Global routing had no overflow. Setup after repair at global route was +1.5 ps and hold was repaired there
(752 hold buffers after the tree, 290 at global route). Detailed routing converged in seven passes
(12,849, 1,662, 1,281, 35, 7, 7 and 0 violations). The final GDS takes in the routed slice's GDS.

.. image:: toe_top_route.png
   :width: 240

.. image:: toe_top_clocks.png
   :width: 240

The second picture shows the clock nets: the trunk up the channel, the two branches and the leaves to the
slice centres. The picture also draws diagonal lines from the die's sides toward the band's ends, which
were not traced to their nets.
