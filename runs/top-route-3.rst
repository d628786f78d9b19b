Top route 3, top sign-off 3 and project scripts 3
=================================================

The top of build/r8, built by ``make FLOW_BUILD=build/r8 FLOW_CORES=8 eco-toe_top`` from commit ``a1923a0``
on the views of slice r8 (``slice route 4``). The H-tree script stopped at the clock tree on a tap with no
always-on register (fixed in commit ``5d9fa88``), and the stages from the clock tree on were run again by the same ORFS commands without
rewriting the slice views (63.5 minutes). The last-edit stage (``flow/toe_top/eco_final.tcl``) then crashed
in detailed routing, so ``signoff run signoff/toe_top.toml -j 8 -D flow=build/r8 --record`` ran on the
finish stage's database, without the scan_mode buffer and the reset removal buffers. The verdict is
SIGNOFF FAIL. Power, IR drop and timing near the SRAMs rest on typical-only views and are estimates.

Floorplan and tree
------------------

::

    Top size: cells 4814.8 um2, band 57.78 um tall with 8771.5 um2 free, die 211.012 x 295.380 um (1.40:1)
    Tap ingress  at    2.13  172.80, leaf  69.97 um against  69.86 um to the slice pins
    Tap egress   :    0 always-on registers,    0 gated flops outside its scan zone
    Clock nets below gates: 7
    Branch band     gated   3117 sinks,  3 pads, tap to registers  325.5 ps mean ( 315.3 to  345.8), slice  315.7 ps
    Branch ingress  always   362 sinks,  3 pads, tap to registers  327.5 ps mean ( 250.1 to  339.4), slice  315.7 ps
    Tap spread: 5.7 ps

The die is 1.400:1 and 62,329 um2 (limit 62,500), and the top starts at 54.98% against 55%. The eight leaves
came out between 69.8 and 70.2 um. With the region gates at ICGx4 every branch could be padded to the
slice's 315.7 ps, where before the gated ones were 30 to 60 ps late with no pad.

Sign-off
--------

::

    FAIL  electrical   11 of 13 items passed, 105 s
            fail slew/func/SS: 2 pins over; worst u_reset_sync/_4_/B 0.3506 ns (at most 0.32)
    PASS  slack        48 of 48 items passed, 107 s
    OPEN  ir           0 of 2 items passed, 346 s
            fail drop/VDD: 2.0126 % (at most 2), 14.1 mV at u_egress0/u_table/u_ram (186.7, 147.6)
            fail drop/VSS: 2.0601 % (at most 2), 14.4 mV at u_ingress0/u_context/u_ram (24.214, 147.216)
            note: static, with ideal supplies: VDD over its 60 pin shapes on M9; VSS over its 54 pin shapes on M9
    FAIL  clocks       7 of 10 items passed, 390 s
            fail port_skew/func/SS/core_clk: 0.12595 ns (at most 0.0588), u_credit/returned_class[2]$_DFF_P_/CLK
            at 0.3185, mean 0.4445; 31 of 491 port registers over
    FAIL  lvs          6 of 7 items passed, 394 s
    FAIL  routing      5 of 16 items passed, 425 s
            fail rules/Min_Area/M2: 16458 in .../routing/violations.txt
    FAIL  drc          2 of 7 items passed, 1321 s
    PASS  mutants      2 of 2 items passed, 1408 s
    SIGNOFF FAIL toe_top (not signed off): 22 passed; failed: routing, drc, lvs, clocks, electrical, levels;
    open: ir

==========================  ================  ================
figure                      top sign-off 2    top sign-off 3
==========================  ================  ================
setup, worst corner         +15.9 ps          +41.8 ps
hold, worst corner          +10.2 ps          +4.5 ps
static IR drop VDD / VSS    5.20% / 5.62%     2.01% / 2.06%
die                         62,471 um2 1.38   62,329 um2 1.400
mutants all / control       26/30, 19/20      27/30, 19/20
==========================  ================  ================

Causes
------

IR drop: the bumps and the denser mesh took the drop from 5.62% to 2.06%, and the worst points left the
slices for the band's SRAMs, which draw from the band's M5 straps only (``toe_top_ir_before.png`` and
``toe_top_ir_after.png`` are the flow's own maps of the band, before and after). The next step is the
band's straps near the SRAMs, not the mesh.

Routing, drc and lvs: the route stage's detailed router ended with no violation. The first timing round
after it read setup +40.3 ps and hold -7.1 ps, repaired and routed 508 nets again, and the second round
found nothing to repair. Both rounds extract parasitics first, which drops the router's patches, and only
the first routed again, so the database lost its Min_Area patches. ``flow/lib/eco.tcl`` now routes again
when a round finds nothing to repair. It has not run yet.

Electrical: the last-edit stage reported 3 edits and 12 nets to route again, and its detailed routing then
printed ``checkConnectivity break`` on many nets and ended in a segmentation fault, as the slice's third
round did. It most likely met the same lost patches, which is not shown.

Port skew: the always-on branches are padded to their mean arrival, and since the clock-gate change most of
their sinks sit behind the groups' gates, so the few registers that hang straight on a head (the credit
block's return capture) come out 126 ps ahead of the port registers' mean. They need a pad of their own.

Project scripts 3
-----------------

On these layouts with the slice of ``slice route 4`` (``build/metrics``; flat timing ran for func only, SS
and FF, two sessions side by side at 2 threads; shift was not run)::

    MISS  func SS setup WNS ps              -2.571   target >= 0
    PASS  func SS hold WNS ps               20.372   target >= 0
    PASS  SS insertion delay ps            541.203   target <= 600
    MISS  SS flop skew ps                  187.242   target <= 100
    MISS  SS tap spread ps                  15.410   target <= 15
    PASS  func FF setup WNS ps             291.721   target >= 0
    MISS  func FF hold WNS ps               -0.049   target >= 0
    MISS  FF flop skew ps                  117.704   target <= 100
    idle 4.65% of full load, limit 15%
    IDLE POWER PASS
    PASS  toe_top utilization %             54.981   target >= 54.6459
    MISS  toe_slice utilization %           54.058   target <= 54
    PASS  toe_top hold buffer area %         1.956   target < 8
    PASS  engine SLVT %                      0.000   target <= 25
    ok    die 211.01 x 295.38 um, 1.400:1

Idle power is 2.87 mW of standard-cell power against 61.78 mW on the workload at TT (est., SRAMs left out,
99.3 to 99.4% of pins annotated), with both levels' TT SPEFs: 4.65% against 18.54% in project scripts 2.
Both figures fell, the idle one by three quarters. The taps at SS arrive at 154.2, 154.0, 154.0 and 158.4
ps in the west column (slices 0 and 2, ingress, steer) and 143.1, 144.0, 145.7 and 143.0 ps in the east
column (slices 1 and 3, band, egress), so the leaves of one column now agree within 4.4 ps and the spread is
set by the two halves of the root net. The flop skew comes from the same early always-on registers as the
port skew (earliest flop 340.1 ps, mean 501.0 ps). Tap-pair tables are in ``build/metrics/flat``; by class
at SS, top to slice has 116.1 ps of hold and 108.5 ps of unshared OCV, slice to top 57.3 ps and 116.0 ps,
top tap to top tap 40.8 ps and 112.0 ps. The slice's own utilization miss is 9 um2 of free area that macro
placement takes when it moves the SRAMs onto tracks. The scan shift simulation, the four-state run and
shift-mode flat timing were not run on these layouts.

.. image:: toe_top_route.png
   :width: 200

.. image:: toe_top_ir_after.png
   :width: 200
