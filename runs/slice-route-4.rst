Slice route 4 and slice sign-off 3
==================================

``make FLOW_BUILD=build/r8 FLOW_CORES=8 views-toe_slice`` from commit ``8abe0c5`` (77.5 minutes), then
``signoff run signoff/toe_slice.toml -j 6 -D flow=build/r8 --record`` at commit ``235eb05``, whose slice
inputs are those of ``8abe0c5`` (later commits change only the top's RTL and flow, the testbench and
documents). This is the first slice with the always-on branch gated by group and with a BUFx24 right
behind its clock pin. The verdict is SIGNOFF FAIL: one setup endpoint misses by 2.5 ps at SS, and every
other check passes. Figures that touch the SRAMs rest on typical-only views and are estimates.

What changed
------------

The seven new gates leave 35 flops and 8 gates on the ungated clock against 917 flops before (at
synthesis). The synthesized cell area grew by 16 um2 (0.36%), which at 54% and the new core aspect of 1.173
gives a core of 98.77 x 115.56 um and a die of 100.93 x 117.72 um (11,881 um2 against the 11,900 um2 limit).
The pin buffer stands 0.03 um from the pin::

    Slice size: cells 4497.1 um2, free 8327.9 um2, keep-outs 3080.3 um2, core 98.766 x 115.560 um
    Clock pin buffer BUFx24_ASAP7_75t_L at 50.44 36.85, 0.03 um from the pin
    Slice insertion delay at SS: 315.7 ps

The insertion delay rose from 244.8 ps (slice route 3) to 315.7 ps. About 25 ps is the pin buffer. Most of
the rest is the tree builder balancing the 35 ungated flops against the gated trees: it put nine delay
buffers (``delaybuf_13`` to ``delaybuf_21``, 25 ps each) ahead of that branch. The top pads its own
branches to this figure, so root to flop grows by the same amount.

Placement read -19.8 ps with ideal clocks (slice route 3: +46.4 ps) on window paths that the change did not
touch. After the tree the repair reached +8.3 ps, global routing had no overflow, and the detailed router
ended with no violation. The two timing rounds on the routed database read -27.5 ps and then -5.0 ps on
extracted wires. The second round's worst endpoint was the epoch link gate's enable (review finding G2),
which it repaired.

Sign-off
--------

::

    FAIL  slack        35 of 36 items passed, 106 s
            fail setup/func/SS: -0.002522 ns (at least 0), u_epoch/fence_valid[1]$_SDFFE_PN0P_/QN to
            u_window/is_stamp[14]$_DFFE_PP_/D; 1 of 9564 endpoints miss, by 0.002522 ns in all
    PASS  ir           2 of 2 items passed, 509 s
    PASS  drc          3 of 3 items passed, 538 s
    PASS  mutants      2 of 2 items passed, 581 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF FAIL toe_slice (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

==========================  =================  =================
figure                      slice sign-off 2   slice sign-off 3
==========================  =================  =================
setup at SS                 +4.6 ps            -2.5 ps (1 endpoint)
hold at FF                  +10.5 ps           +9.7 ps
cells placed                33,315             33,502
standard-cell area          4,683.9 um2        4,745.3 um2
die area                    11,864.5 um2       11,881.0 um2
static IR drop              0.48%              0.48%
power, workload run         --                 37.56 mW (clock 5.34)
mutants, all / control      26/30, 15/20       29/30, 20/20
==========================  =================  =================

The missing path launches on the fence record's valid bit, on the always-on branch at 355 ps, and is
captured by the issue register behind the core gate at 301 ps after the period, so the gated capture side
arrives 54 ps before the launch side. The tree builder balanced the branches' means, not this pair.

A third timing round, as a scripted stage on the routed database (the same round as the flow's, on
``6_1_fill.odb`` after removing the fillers), read -2.52 ps, repaired and routed 37 nets again, but its
detailed routing then reported up to 1.56 million violations, 5,323 ``checkConnectivity break`` errors and
ended in a segmentation fault. It wrote no database, and the stage was taken out again. The top's own last
stage takes the same steps on its database without trouble, so the cause is still open. This miss is the
next work, with ``signoff/pending``.

.. image:: toe_slice_route.png
   :width: 240
