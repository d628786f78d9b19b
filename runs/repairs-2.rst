Repairs 2
=========

The engine laid out once by ``make signoff`` from a clean checkout of commit ``7b074e5``, after two RTL
faults of the top were mended (commits ``e407a5f`` and ``7b074e5``). Timing, power and IR drop rest on
typical-only SRAM views and are estimates.

What changed
------------

Each fault has a bench test that fails on the RTL of ``9b0f989`` and passes on the mended RTL (the bench
built with Verilator and the sign-off's flags, outside the sign-off):

- Lane 1 starved at a shared slice. Steering decides lane 0 first. Where both lanes picked one slice and
  only one descriptor fitted (the FIFO's last place, or the last free entry of a class that both lanes
  use), lane 0 went, and since a full FIFO or queue frees one place a cycle, lane 0 won every cycle. A
  refusal of that kind now gives lane 1 the turn, and in the next such cycle lane 0 waits. The credits
  run's ``run_shared_slice`` gives, on the old RTL::

      BENCH FAIL ... lane 1 beside lane 0 at one a cycle into slice 0: lane 1 holds 1, 4 of stream 216 not left, 0 answers open after 200 cycles
      BENCH FAIL ... both lanes into slice 0: lane 1 took 0 in 500 cycles, expected at least 125
      BENCH FAIL ... packets mixed into lane 1 beside lane 0 into slice 0: lane 1 holds 210, 4 of stream 216 not left, 0 answers open after 800 cycles
      BENCH FAIL ... lane 1 beside lane 0 at a full class 0 queue of slice 0: lane 1 holds 5, 4 of stream 216 not left, 0 answers open after 300 cycles

  and on the new RTL lane 1's traffic leaves within 31, 565 and 127 cycles, and each lane takes 250 of
  the slice's 500 places in 500 cycles, with 1000 in and 1000 out per 1000 cycles.

- A credit at steering while an older descriptor waited. A slice's want reaches the top four edges after
  the grant that served its last waiting entry, so the slice could draw up to three more late grants, each
  taken off the waiting count at once and counted back only when it returned on ``crd_back``. In between
  the count could read zero while an older descriptor of the lane and class still waited, and steering
  then gave a credit to a younger one. Steering now takes no credit of a lane and class for the four
  cycles after a late grant of it, the time until such a grant is counted again. The latency run's
  ``run_steering_credit_order`` (the issue's case: X0 and X waiting in slice 2, a1 ready in slice 0,
  three class 1 credits returned one a cycle, Y of slice 1 offered 0 to 8 cycles later) gives, on the old
  RTL::

      BENCH FAIL ... credit at steering with an older descriptor waiting (offset 2): Y left 12 cycles after acceptance, no later than 12 with a credit at steering

  and the same at offsets 3, 4 and 5. On the new RTL Y leaves after 17 cycles at every offset. The
  credits run's throughput after a credit stall stays at 2000 in and 2000 out per 1000 cycles, and one
  slice after a backlog of 16 at 1000.

The first form of the turn (``e407a5f``) compared lane 0's slice with lane 1's after lane 0's free-entry
test. A trial placement of the top against the slice views of ``repairs 1`` (``build/pre28``, 3 threads)
read -62.5 ps worst setup and -5,785 ps total at placement, against -50.5 and -1,385 ps in ``repairs 1``,
on paths from lane 0's context read through the steering decision. In ``7b074e5`` each slice's term
folds in its free entries of lane 0's class, its FIFO room and the yield, and lane 0's slice only selects
among the four. The yield reads lane 1's slice from the cycle before, which while lane 1 holds the turn is
the row that I2 keeps. A throwaway copy of the RTL with a check of that equality, and of no two
descriptors written where only one fits, passed all twelve bench runs (the chain run yielded 34,390
times). The same trial placement then read -14.3 ps worst setup and -30.5 ps total. The build below
started from ``7b074e5``; a first start from ``e407a5f`` was stopped after 20 minutes, in the slice's flow,
with its build folder deleted.

The sign-off's mutant draws on the new RTL left the known survivors only (top 17 and 105, slice 5).

The build
---------

One ``make signoff`` from a clean clone of commit ``7b074e5`` into an empty build folder, with
``signoff/pending`` empty::

    make signoff FLOW_CORES=8 FLOW_CORES_toe_top=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

It started at 16:51 UTC. The slice's views were written at 18:26, the top's GDS at 19:23, the slice's
sign-off ended at 19:29 and the top's at 19:44, and ``make metrics`` ran after them. Nothing of the build
ran outside make. The slice ran the same steps as in ``repairs 1``, now in one session: its placement read
the same worst slack (-7.3 ps), its three timing rounds after routing read -20.45, -7.21 and -8.18 ps on
extracted wires as before, and ``eco_port_buffers`` moved the same 24 buffers and routed 48 nets again.
The top was placed and routed against those final slice views. Its placement read +2.5 ps worst setup and
no negative total (``repairs 1``: -50.5 and -1,385.1 ps), and its rounds after routing read setup +26.01
and +25.84 ps, hold -7.29 and +6.76 ps.

The record runs inside ``make signoff`` wrote ``runs/signoff.csv`` (commit ``9471cf3``), and then each level
ran with the release bars on the same build, ``signoff run signoff/NAME.toml -D flow=build/flow --release``
with its own ``--out``::

    slice, --record, -j 12    SIGNOFF PASS toe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    top, --record, -j 12      SIGNOFF PASS toe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slice, --release, -j 5    SIGNOFF PASS toe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    top, --release, -j 6      SIGNOFF PASS toe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed 19 of 19 and 20 of 20. The top's ``rtl`` check notes that 30 of 18,330 compare points
rest on 20,000 random cycles rather than a proof (steering FIFO storage), as 31 of 18,249 did in
``repairs 1``. Mutants: the slice's benches catch 29 of 30 and 20 of 20 (survivor 5), and the top's 29 of
30 and 19 of 20 (survivors 17 and 105), the three that the specification's Mutants section argues equivalent.

The slice's worst setup path is again the vertical link's enable, ``epv_in[4]`` to
``u_epoch/u_link_gate/u_icg``, now at +0.86 ps at SS, against +3.2 ps when the port-buffer step ran in a
session of its own in ``repairs 1``. The next path inside the slice is at +10.5 ps. The top's worst setup
path is ``u_ingress1/i2_data[39]`` to ``u_credit/free_credits[7]`` at +25.8 ps. Recovery from
``core_rst_n`` to the synchroniser's flops keeps 591 ps at SS under the 55% bound.

``make handoff FLOW_CORES=2`` on the build, from the clone at ``9471cf3`` with a clean tree, wrote 22 views
with a ``MANIFEST`` that reads PASS for both levels.

Figures
-------

Sign-off figures are from the record runs, the rest from ``make metrics`` on them.

===================================  ========================  ========================
figure                               repairs 1                 repairs 2
===================================  ========================  ========================
slice cells at synthesis             32,335                    32,335
top cells at synthesis               35,539                    36,018
slice die                            100.764 x 117.450 um      100.764 x 117.450 um
engine die                           210.688 x 295.650 um      210.688 x 296.190 um
starting utilization, slice / top    53.970% / 54.971%         53.970% / 54.829%
slice setup at SS, hold at FF        +3.2 ps, +7.5 ps          +0.9 ps, +7.5 ps
top setup at SS, hold at FF          +28.4 ps, +5.8 ps         +25.8 ps, +8.5 ps
reset recovery at SS                 +595 ps                   +591 ps
power at TT, slice / top             37.47 / 190.40 mW         37.47 / 190.59 mW
static IR drop, slice / top (VSS)    0.48% / 1.89%             0.48% / 1.98%
hold buffers, slice / top            2.49% / 1.82%             2.49% / 1.79%
flat setup at SS, hold at FF         +10.5 ps, +5.8 ps         +10.5 ps, +7.5 ps
tap spread at SS / FF                8.6 / 7.3 ps              6.8 / 6.2 ps
insertion delay at SS                541.5 ps                  538.7 ps
flop skew at SS / FF                 91.5 / 72.8 ps            91.7 / 69.9 ps
idle ratio (est.)                    4.38%                     4.47% (2.75 of 61.48 mW)
scan flops, top's six chains         --                        5,667 (944 or 945 a chain)
===================================  ========================  ========================

The top grew by 479 cells at synthesis and its band by two rows (219 rows, 59.13 um, 9,030.0 um2 free by
the utilization script), so the engine is 0.54 um taller than in ``repairs 1``: 210.688 x 296.190 um,
62,404 um2 at 1.406:1, inside the 62,500 um2 of the target. Its pins follow its own placement, so it is not
a drop-in for the engine of ``repairs 1`` or release 1.0.

Pictures: ``toe_slice_route.png`` and ``toe_top_route.png``, scaled down from the flow's final report images
of this build.

What failed or went unchecked
-----------------------------

- The slice's setup margin is 0.86 ps at SS, on the vertical link's enable. It passes, but a change of the
  slice's flow or thread count may turn it over.
- The equality that the yield rests on (lane 1's slice of the cycle before is its slice while it holds the
  turn) was checked only by a throwaway simulation of the twelve bench runs, not by a proof. The sign-off's
  ``equiv`` and ``rtl`` checks compare the netlists with the RTL, not this property.
- Local CI ran on the commit of this record after it was written; the closing note of the landing gives its
  result.
- The engine's LEF was not compared with that of ``repairs 1`` or release 1.0.
- The 950 MHz grade was not built on this RTL.
