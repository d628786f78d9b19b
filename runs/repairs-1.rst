Repairs 1
=========

The engine laid out again at 850 MHz after three RTL faults and one gap in the sign-off configuration were
mended (commits ``e038200`` to ``592782e``). Timing, power and IR drop rest on typical-only SRAM views and
are estimates.

What changed
------------

Each fault has a bench test that fails on the RTL of ``e44a5eb`` and passes on the mended RTL (the
bench built with Verilator and the sign-off's flags, outside the sign-off):

- Fences beside lane 1 packets. Every ingress entry counts the other lane's older entries and drops the
  count at each pop of that lane. The decoder took a packet out of lane 1's I1 while I2 still held an older
  descriptor, and a packet and a steered descriptor could leave lane 1 in one cycle as one pop. The decoder
  now takes a packet only while lane 1's I2 is empty. The fences run gives, on the old RTL::

      BENCH FAIL ... fence 01090000001116c7 left no later than older d242000085b516c6
      BENCH FAIL ... fence 0d0e0000000e16e2 left no later than older 960d0000cfff16e1
      BENCH FAIL ... fence 2 cycles after a packet did not drain in 100 cycles
      BENCH FAIL ... packet near fences, trial 5 did not drain in 300 cycles

- Credit deadlock after a late grant. A window entry's spilled-row bits also took later spill writes of its
  row, all of them younger, so an entry that had taken a late credit could be held back by a younger
  arrival. The bits are now taken at insertion only. A read register that reloads now holds back only
  entries that the entry which last left it was older than, since the rest of its part is younger still.
  The credits run gives, on the old RTL::

      BENCH FAIL ... late credit beside a spill write (lane 0, slice 0, classes 2 1 0, offset 0) did not drain in 600 cycles

- Throughput after a credit stall. Late credits reached each slice at most once in six cycles per lane and
  class, below the arrival rate, so the waiting count never returned to zero. The top now sends a late
  credit each cycle to every wanting slice, as far as free credits and the waiting count go. The credits
  run gives, on the old RTL::

      BENCH FAIL ... spread traffic after the credit stall: 1932 in and 1332 out per 1000 cycles, expected 2000 within 4
      BENCH FAIL ... one slice after a backlog of 16: 166 in and 166 out per 1000 cycles, expected 1000 within 4

- The reset pin. ``core_rst_n`` now has two ``[[crossing]]`` entries (a reset through the synchroniser, and
  the test-mode path to every flop in shift), and both top SDCs bound it with ``set_max_delay`` at 55% of
  the period with no removal check, in place of the 45% input delay. The flow's reset removal buffers are
  therefore gone (``flow/toe_top/reset_removal.tcl`` keeps that loop, outside the flow).

New mutants appeared in the sign-off's draws on the mended RTL: top 21, 96 and 104 and slice 106 survived
the bench. Each now has a test in the cases or windows run that it fails.

The build
---------

Both levels were built in one checkout (``/work/main``) into an empty build folder:

- ``make views-toe_slice FLOW_CORES=8`` from ``e038200`` (11:58 UTC, 1 h 54 min).
- ``make gds-toe_top FLOW_CORES=8 FLOW_CORES_toe_top=12`` from ``5496468``, with the slice's first views.
  It ran from synthesis to the end of the route stage (12:02 to 13:07).

The slice's first sign-off failed ``slack`` on one endpoint::

    fail setup/func/SS: -0.009883 ns (at least 0), eph_in[3] to u_epoch/u_link_gate/u_icg/ENA

The input buffers of the epoch links stood by their loads, 73 um from their east pins, so the port drove the
whole wire (18 fF, 46 ps through the port's model driver). The three timing rounds after routing read
-20.45, -7.21 and -8.18 ps on this endpoint, and their sizing made it worse. A new last step of the slice's
route stage (``eco_port_buffers`` in ``flow/lib/eco.tcl``, commits ``630b538`` and ``592782e``) moves
each of the 24 buffers to the core edge beside its pin at BUFx12f, holds every other cell, and routes only
the 48 nets it touched. In this build the step ran in a session of its own on the route stage's saved
database (a fresh ``make`` runs it in the route stage's own session), then ``make views-toe_slice`` made the
fill, GDS and views again. A first try of the step let the legaliser move neighbours and stopped the router
(DRT-1231, no access point on a flop's SI pin). A second one extracted after its route, for a report, and
its GDS lacked two M2 shapes of the database (``lvs`` failed), and a route on that database in a session of
its own crashed the router. The step now holds the other cells and does not extract. The second try's
extraction read setup +5.44 ps and hold +4.04 ps on the same routes.

The slice's LEF came out the same as before the step (``scripts/lef_compare.py``: same outline, pin
names, edges and layers). Its Liberty changed on the link inputs only.

When the slice's views were written again, ORFS took the top's synthesis as stale (its Liberty of the
slice was newer) and began to synthesise the top again inside ``make gds-toe_top``. That run was stopped
within a minute. It had rewritten the top's ``1_1_yosys_canonicalize.rtlil``, ``mem.json``, its synthesis
logs and an empty ``synth_stat.txt``, but none of the synthesised netlist, databases or later results. The
top's fill, final report and GDS then ran through ORFS's ``do-finish`` and ``do-gds``, which check no
dependencies, so the top's layout is the one placed and routed against the slice's first views and merged
with the final slice GDS. Sign-off times the top with the slice's final views. A fresh ``make signoff``
from these commits builds the top on the final views instead, so its layout can differ from this one.

Sign-off
--------

Each run was ``signoff run signoff/NAME.toml -D flow=build/flow`` in the checkout, with
``signoff/pending`` empty. The record runs wrote ``runs/signoff.csv``, committed before the release runs
(``de2343d`` and ``50cfaf6``)::

    slice, --record, -j 5, RTL of e038200     SIGNOFF PASS toe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slice, --release, -j 4, same RTL          SIGNOFF PASS toe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    top, --record, -j 11, same RTL            SIGNOFF PASS toe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    top, --release, -j 12, RTL of 8140bb1     SIGNOFF FAIL toe_top (not signed off): 29 passed; failed: levels
    slice, --release, -j 10, RTL of 8140bb1   SIGNOFF PASS toe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    top, --release, -j 11, RTL of 8140bb1     SIGNOFF PASS toe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first top release run failed ``levels`` alone, because the slice's bench reads the top's RTL and the
credit unit had changed since the slice's run ("says PASS, but changed since: rtl/top/toe_credit.sv"),
so the slice and then the top ran again with the release bars on the final RTL.

``record`` passed in both levels' release runs (19 of 19 and 20 of 20 within 2%). The slice's record run followed a first
one of the same kind on the layout before the port-buffer step, which failed ``slack`` as above and was
stopped. The top's ``crossings`` check now names ``core_rst_n``::

    PASS  crossings    4 of 4 items passed, 30 s
            note: listed with a reason, and not verified: other/core_rst_n

and ``constrained`` notes that the pin is "timed by set_max_delay alone, with no port budget". Recovery
from the pin keeps 595 ps at SS under that bound, and the pin has no removal item. The top's worst setup
path now ends in the late-grant logic (``u_ingress0/bypass_hit`` to ``u_credit/free_credits[45]``, +28.4 ps).

Mutants, from the record runs: the slice's benches catch 29 of 30 and 20 of 20 (survivor 5), and the top's
29 of 30 and 19 of 20 (survivors 17 and 105). The three are the ``!rst_n`` terms that the specification's
Mutants section argues equivalent (105 is the mutant that an earlier draw numbered 106).

Figures
-------

Release 1.0's figures are those of ``release 1.0`` (closure 2's layouts). Sign-off figures are from the
record runs, the rest from ``make metrics`` on them.

===================================  ========================  ========================
figure                               release 1.0               repairs 1
===================================  ========================  ========================
slice cells at synthesis             32,452                    32,335
top cells at synthesis               34,398                    35,539
slice die                            101.034 x 117.720 um      100.764 x 117.450 um
engine die                           211.228 x 295.380 um      210.688 x 295.650 um
starting utilization, slice / top    53.977% / 54.908%         53.970% / 54.971%
slice setup at SS, hold at FF        +13.5 ps, +7.0 ps         +3.2 ps, +7.5 ps
top setup at SS, hold at FF          +39.1 ps, +7.6 ps         +28.4 ps, +5.8 ps
reset at the top, FF                 removal +33.4 ps          no removal check; recovery +595 ps at SS
power at TT, slice / top             37.54 / 190.66 mW         37.47 / 190.40 mW
static IR drop, slice / top (VSS)    0.49% / 1.89%             0.48% / 1.89%
hold buffers, slice / top            2.22% / 1.61%             2.49% / 1.82%
flat setup at SS, hold at FF         +13.5 ps, +7.6 ps         +10.5 ps, +5.8 ps
tap spread at SS / FF                5.7 / 1.7 ps              8.6 / 7.3 ps
insertion delay at SS                522.7 ps                  541.5 ps
flop skew at SS / FF                 82.5 / 50.8 ps            91.5 / 72.8 ps
idle ratio (est.)                    4.54%                     4.38%
===================================  ========================  ========================

The slice's setup margin is now 3.2 ps, on the vertical link's enable (``epv_in[4]`` to the link gate),
the path that the port-buffer step shortened. The top's cells grew by 1,141 at synthesis, most of them
in the late-grant logic, which now serves four slices a cycle per lane and class.

``make handoff FLOW_CORES=2`` on the build took 1 min 8 s and wrote 22 views. Its ``MANIFEST`` names
commit ``8140bb1`` with a dirty tree (this record and the documents were not yet committed) and PASS for
both levels from the record runs.

Pictures: ``toe_slice_route.png`` and ``toe_top_route.png``, scaled down from the flow's final report images
of this build.

What failed or went unchecked
-----------------------------

- The slice's first record run failed ``slack`` (above) and was stopped; two tries of the port-buffer
  step failed (the router's DRT-1231, and a GDS without two M2 shapes of the database), as described above.
- ``make metrics`` failed its four-state step: Icarus did not elaborate the first form of the credit unit's
  late-grant loop (8 errors, a variable index before a part-select). Commit ``8140bb1`` rewrites that loop
  with the same logic. Run alone on it (``scripts/four_state.sh``), the check passes (FOUR-STATE PASS, 447 cycles); every other step of that ``make metrics`` passed. The record runs timed and proved the RTL before that rewrite, and the
  top's release run the RTL after it (its ``equiv`` and ``rtl`` checks pass against the same netlists).
- The top was placed and routed against the slice's views from before the port-buffer step (above), and a
  fresh ``make signoff`` from these commits builds it on the final ones.
- The engine's LEF was not compared with release 1.0's, because 1.0's build is not on this machine.
- The 950 MHz grade was not built on the repaired RTL.
- Local CI (``bash .ci/run`` on a clean worktree with an empty HOME) ran on the commit of this record after it was written; the closing note of the landing gives its result. The early sign-off of both levels (``make ci-flow-early``) passed on the RTL of ``e038200``
  with the constraints of ``5496468``.
- Some new tests hit their case at a given cycle offset (the reload gap of slice mutant 106 and the answer
  of top mutant 96, with about 5 cycles of slack each way), so a later change of steering or grant latency
  may need their offsets moved.
- The bench's quiet-engine check of passers still excuses an entry whose stream has been spilled in another
  class since that part was last empty, which is looser than the window now is. It only excuses, so it
  misses no order fault, but it would not see an entry that the window holds back without need.
