Repairs 4
=========

The layout half of ``repairs 3``: the top's clock step and root route mended (commits ``18db873`` and
``9bdaf7a``), then the engine laid out once by ``make signoff`` from a clean checkout of ``9bdaf7a``. No
RTL changed: the RTL is that of ``d1757cb``. Timing, power and IR drop rest on typical-only SRAM views and
are estimates.

What changed
------------

The top of ``repairs 3`` failed the sign-off's clock slew at TT on one leaf net whose driver stood 29 um
from its 22 registers, and in the trial of the clock step's change the root net's west half took a longer
way, so flat timing read a flop skew of 105.3 ps at SS.

Clock step (``flow/toe_top/clock.tcl``):

- Every tree buffer that drives a register, alone or beside other buffers, moves to the centroid of its
  loads when it stands more than 10 um from it. Before, only buffers whose loads were all registers moved.
  A buffer that drives buffers only stays at its point of the H.
- A pad of a branch whose head drives registers only, with no tree below it, stands at their centroid
  instead of beside the head. The egress always-on branch has one register, which hung 59 um from its tap
  on the last of its eight pads.
- The step prints every clock driver that still stands more than 10 um from the centroid of its
  registers, with the farthest one.

Root route (``flow/toe_top/root_route.tcl``, called by the hook after the global route,
``flow/toe_top/root_guides.tcl``, and before every detailed route of the route stage,
``flow/toe_top/eco.tcl``):

- The root net's guides are drawn again in the global router's own form, boxes one gcell wide: at each pin
  a stack from M1 to M4 in its gcell, an M5 box down each pin column over the corridor's rows, and M6 boxes
  along each row from the west column to the east. The rows are those of the pins and one on either side
  (five rows, 2.85 um, 117.42 um long). The global router's own guides for the net, in the build of
  ``repairs 3`` and in these trials, sent the west half up 22 um on M5 and along M4 at the band's north
  edge, 43 um further than the straight line, although global routing had no overflow on any layer.
- A first form, one M6 box five gcells tall (commit ``18db873``), passed the first detailed route, but the
  route after the first timing round stopped with ``DRT-0218`` (guide not connected to design) on
  ``clk_root``. Its cause was not found; the second form and the drawing before every route replaced it.

Trials
------

Both trials ran the top from clock tree synthesis on the placement and slice views of the stopped run of
issue 34's session (a clean clone of ``6c4b6c7``, whose slice and top placement are those of this build:
the slice's inputs and the top's scripts up to the clock step are the same), ORFS at 7 threads beside the
build below, so their routing differs from the build's at 12.

- Trial of ``18db873``: the clock step moved eight buffers, 10.7 to 34.0 um (the seven of ``repairs 3``
  and ``clkbuf_2_0__f_clk_ingress_always``, 11.9 um, 13 registers and one buffer), set the egress
  always-on pad at its register (that branch 300.9 ps from tap to register, against 293.5 ps beside the
  head; target 304.5 ps) and printed no clock driver more than 10 um from its registers. Tap spread after
  the tree: 5.5 ps. The first detailed route kept to the corridor; the route after the first timing round
  stopped with ``DRT-0218``.
- Trial of the second form, the same database with the root's guides drawn by ``toe_root_guides``: the
  timing rounds after routing read setup +59.92 and +61.36 ps, hold -5.02 and +3.39 ps on extracted wires;
  the leaf balance read the eight taps at 144.6 to 150.5 ps at the slow corner, 5.9 ps apart, and swapped
  no leaf (``repairs 3`` trial: west 176.5 to 180.6 ps, east 154.9 to 157.3 ps, 25.7 ps).
- The top's sign-off on that trial (``-D flow=build/t37``, no record), stopped after 22 checks to free the
  cores: ``clocks`` passed 10 of 10, and ``slack`` failed hold at FF in both modes by 2.32 ps on one
  endpoint, ``u_egress1/e2_data[44]`` to ``u_egress1/e3_data[60]``. Flat timing on it with the slice of
  that run met the clock targets: flop skew 92.97 ps at SS and 73.08 ps at FF, tap spread 5.58 and 4.7 ps,
  insertion 520.4 and 333.9 ps; flat hold at FF missed by the same 2.32 ps.

The timing round after routing stops when setup and hold are both at least zero on the flow's extraction;
in this trial its last round read +3.39 ps of hold and the sign-off's FF extraction read -2.32 ps.

The build
---------

One ``make signoff`` from a clean clone of commit ``9bdaf7a`` into an empty build folder, with
``signoff/pending`` empty, started at 23:31 UTC::

    make signoff FLOW_CORES=8 FLOW_CORES_toe_top=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

An earlier one from ``18db873`` was stopped in the slice's routing once the trial of that commit had
failed, and its build folder deleted.

The slice ran the same steps as in ``repairs 2`` and ``repairs 3``: its three timing rounds after routing
read -20.45, -7.21 and -8.18 ps of setup on extracted wires, and its views were written at 02:09. The
top's clock step moved the same eight buffers as the trials and set the same pad, and from there the top
repeated the second trial step for step although the trial ran at 7 threads and this build at 12: the
same violation counts at every iteration of detailed routing (13,127, 1,704, 1,202, 45, 8, 2, 2, 0), the
same timing rounds (setup +59.92 and +61.36 ps, hold -5.02 and +3.39 ps, 701 nets routed again) and the
same leaf balance (taps at 144.6 to 150.5 ps, 5.9 ps apart, no swap). The top's GDS was written at 03:49,
the record runs ended at 04:26, and ``make metrics`` then passed utilization, hold-buffer and SLVT shares,
the scan shift of every chain (38 chains, 24,051 flops, 0 bits wrong), the four-state run, the idle ratio
(4.44%, 2.72 of 61.21 mW, est.) and the IR maps. Its last step, flat timing, was still running at 05:08
when this record was written, so flat timing was also run by hand beside it, the same script on the same
sign-off outputs (``scripts/flat_timing.tcl`` in each mode at SS and FF, reports in
``build/metrics_hand``): it met every target but hold at FF, -2.32 ps in both modes on the path of the
top's miss. Make was bound to end with an error, because the top did not sign off.

The record runs::

    slice, --record, -j 12    SIGNOFF PASS toe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    top, --record, -j 12      SIGNOFF FAIL toe_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``slack`` check failed hold at FF in both modes on one endpoint::

    fail hold/func/FF: -0.00232 ns (at least 0), u_egress1/e2_data[44]$_DFFE_PP_/QN to u_egress1/e3_data[60]$_DFFE_PP_/D; 1 of 12025 endpoints miss, by 0.00232 ns in all
    fail hold/shift/FF: -0.00232 ns (at least 0), u_egress1/e2_data[44]$_DFFE_PP_/QN to u_egress1/e3_data[60]$_DFFE_PP_/D; 1 of 12021 endpoints miss, by 0.00232 ns in all

It is the path of the second trial, at the same slack. The timing round after routing stops when setup
and hold are both at least zero on the flow's own extraction, and its last round read +3.39 ps of hold,
which the sign-off's extraction at FF reads as -2.32 ps. Nothing after that round repairs hold, so a
path with less than about 6 ps on the flow's extraction can reach sign-off short. The next paths at FF
are +1.4 ps (``u_merge/out_data[48]`` to ``u_egress1/e2_data[0]``) and +2.0 ps in flat timing.

Every other check of both levels passed. The top's ``clocks`` check read its worst register clock slew
at TT as 25.2 ps against 60 ps (``u_egress0/bypass_data[22]``; ``repairs 3``: 81.1 ps), and the port
registers' arrival within 25.5 ps of their mean (419.5 ps at SS, 318.9 ps at TT, 262.6 ps at FF). Reset
recovery to the synchroniser keeps 534.5 ps at SS. Mutants: the top's benches catch 29 of 30 and 19 of 20
(survivors 17 and 105), the slice's the known ones (survivor 5). ``record`` wrote the figures to
``runs/signoff.csv`` in the build's clone; since the top did not sign off they were not committed, and the
file keeps the rows of ``repairs 2``. No release run and no ``make handoff`` followed.

Figures
-------

Sign-off figures are from the record runs, the rest from ``make metrics`` on them, flat timing from the run by
hand above.

===================================  ========================  ========================
figure                               repairs 2                 repairs 4
===================================  ========================  ========================
slice cells at synthesis             32,335                    32,335
top cells at synthesis               36,018                    35,946
engine die                           210.688 x 296.190 um      210.688 x 296.190 um
starting utilization, slice / top    53.970% / 54.829%         53.970% / 54.815%
slice setup at SS, hold at FF        +0.9 ps, +7.5 ps          +0.9 ps, +7.5 ps
top setup at SS, hold at FF          +25.8 ps, +8.5 ps         +61.4 ps, -2.3 ps
reset recovery at SS                 +591 ps                   +535 ps
power at TT, slice / top             37.47 / 190.59 mW         37.47 / 190.33 mW
static IR drop, slice / top          0.48% / 1.98%             0.48% / 1.98%
hold buffers, slice / top            2.49% / 1.79%             2.49% / 2.10%
worst register clock slew at TT      --                        25.2 ps
flat setup at SS, hold at FF         +10.5 ps, +7.5 ps         +10.5 ps, -2.3 ps
tap spread at SS / FF                6.8 / 6.2 ps              5.6 / 4.7 ps
insertion delay at SS                538.7 ps                  520.4 ps
flop skew at SS / FF                 91.7 / 69.9 ps            93.0 / 73.1 ps
scan flops, top's six chains         5,667 (944 or 945)        5,643 (940 or 941)
idle ratio (est.)                    4.47%                     4.44% (2.72 of 61.21 mW)
===================================  ========================  ========================

Pictures: ``toe_top_route.png`` and ``toe_top_clocks.png``, scaled down from the flow's final report images
of this build. The slice's picture is unchanged.

What failed or went unchecked
-----------------------------

- The top fails hold at FF by 2.32 ps on one endpoint in both modes, so the engine of the current RTL is
  not signed off, ``runs/signoff.csv`` was not recorded again, and no release run or hand-off followed.
  ``signoff/pending`` lists the miss. The cause is the timing round's stop at zero on the flow's
  extraction, shown above; a round that stops only at a hold margin was not built or tried here.
- A test of one more hold round on the trial's routed database, run by hand in a session of its own
  outside the flow, was stopped: its detailed route reported over a million violations, unlike the flow's
  own rounds, which route in the session that routed the design. It gives no figure.
- Why the first form of the root's guides failed at the second detailed route (``DRT-0218``) was not
  found.
- The root's corridor rests on the supply's M6 pads leaving free tracks in its five rows; a change of the
  band's height or of the M8 strap pitch moves them.
- The slice's setup margin is still 0.86 ps at SS, on the vertical link's enable.
- The engine's LEF was not compared with that of ``repairs 2`` or release 1.0. The 950 MHz grade was not
  built on this RTL.
- Local CI ran on commit ``ef5c584`` (the pending rows), whose flow and checks this record's commit leaves
  as they are: ``bash .ci/run`` from a clean worktree with an empty HOME ran 15 min 57 s and printed no
  make error, but its exit status was not captured.
- ``make metrics``'s own flat-timing step had not ended when this record was written; its figures are not
  compared here with the run by hand.
