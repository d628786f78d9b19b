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
read -20.45, -7.21 and -8.18 ps of setup on extracted wires. Its views were written at 02:09. The top's
clock step moved the same eight buffers as the trials and set the same pad, and its detailed routing read
the same violation counts as the second trial's at every iteration so far (13,127, 1,704, 1,202, 45, 8, 2,
2), with the same first timing round (setup +59.92 ps, hold -5.02 ps, 701 nets routed again), although the
trial ran at 7 threads and this build at 12.

The build had not ended when this record was written.
