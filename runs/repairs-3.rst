Repairs 3
=========

The engine laid out once by ``make signoff`` from a clean checkout of commit ``d1757cb``, after one RTL
fault of the top's credit unit was mended (commits ``c7ba850`` and ``d1757cb``). Timing, power and IR drop
rest on typical-only SRAM views and are estimates.

What changed
------------

After a credit shortage, a lane and class whose descriptors came closer together than the want and grant
loop never left the late path. Steering gave a credit only with no descriptor of the lane and class
waiting and, since ``repairs 2``, not in the four cycles after a late grant. Each new descriptor reached
steering while the one before it still waited or had just been granted, went without a credit, waited in
its slice and drew a late grant of its own, which kept the next one out in the same way. Every descriptor
then took 17 cycles or more for as long as the traffic went on, with free credits standing unused.

Steering now takes a credit when the free credits of the lane and class are more than the waiting count
(for lane 1 completions, more than the waiting count plus the decoder's request, since the answer takes
its credit first). A late grant takes one credit and one waiting descriptor, and a grant that a slice
hands back on ``crd_back`` goes back onto both, so the difference of the two counts is the free credits
less the waiting descriptors as they stand once the grants in flight are taken or handed back. The
four-cycle gap (``grant_recent``) is gone. The specification's Credits section gives the rule and the
deadlock argument restated for it.

The bench, built with Verilator and the sign-off's flags outside the sign-off, on the RTL of ``b6006e1``
and on the mended RTL:

- The latency run's new ``run_latency_after_stall``: 16 buffers per lane and class, each returned 1 to 4
  cycles after its descriptor left; one lane and class at one descriptor every 2 to 5 cycles over the four
  slices in turn; the class's returns held for 80 cycles, then released; every descriptor that leaves from
  300 cycles after the stall must leave within 14 cycles. On the RTL of ``b6006e1``::

      BENCH FAIL ... lane 0 class 1 at one every 4 cycles after an 80-cycle credit stall: latency up to 17 cycles over 154 descriptors, bound 14
      BENCH FAIL ... lane 0 class 1 at one every 2 cycles after an 80-cycle credit stall: latency up to 21 cycles over 309 descriptors, bound 14
      BENCH FAIL ... lane 0 class 1 at one every 3 cycles after an 80-cycle credit stall: latency up to 20 cycles over 206 descriptors, bound 14
      BENCH FAIL ... lane 0 class 1 at one every 5 cycles after an 80-cycle credit stall: latency up to 18 cycles over 123 descriptors, bound 14
      BENCH FAIL ... lane 1 class 0 at one every 4 cycles after an 80-cycle credit stall: latency up to 17 cycles over 154 descriptors, bound 14
      BENCH FAIL ... lane 1 class 2 at one every 4 cycles after an 80-cycle credit stall: latency up to 17 cycles over 154 descriptors, bound 14
      BENCH FAIL ... lane 0 class 3 at one every 2 cycles after an 80-cycle credit stall: latency up to 20 cycles over 308 descriptors, bound 14

  and on the mended RTL every case reads at most 12 cycles (153, 306, 204, 122, 153, 153 and 306
  descriptors).

- ``run_steering_credit_order`` checked the rule of ``repairs 2``, that no descriptor takes a credit at
  steering while an older one of its lane and class waits. That rule is what kept the late path going, so
  the test now checks the new rule in the same case (X0 and X waiting in slice 2, a1 ready in slice 0,
  three class 1 credits returned one a cycle, offsets 0 to 8, late grants handed back in between): two new
  descriptors, Y of slice 1 and Y2 of slice 3 right behind it, come at the offset; two of the three
  credits are owed to X and a1, so at most one of Y and Y2 may leave as soon as a descriptor with a free
  credit, and where the third credit was at the pins two cycles before Y, Y must leave within the bound.
  On the mended RTL Y leaves after 17 cycles at offsets 0 and 1 (the third credit not yet counted) and
  after 12 from offset 2 on, and Y2 after 17 at every offset. On the RTL of ``b6006e1`` Y leaves after 17
  at every offset, which fails the second condition at offsets 5 to 8. A throwaway copy of the mended RTL
  whose steering ignored the waiting count fails the first condition at offsets 5 to 8 ("Y and Y2 both
  left within 12 cycles, so one took a credit owed to X or a1"), and its credits run does not drain with
  one, two or four buffers.

- The credits run's throughput after a credit stall stays at 2000 in and 2000 out per 1000 cycles, one
  slice after a backlog of 16 at 1000, both lanes into one slice at 1000. The workload run gives 2000 in
  and 2000 out. All twelve runs pass, and the credits, latency and random runs pass with other seeds.

``make model`` (rumur 2025.02.02 from Debian, installed in this session) ran on the models with the rule
written as "more free than owed". With one credit per lane and class that is the earlier condition, and
the three runs found the same state counts (5,686,923, 730,102 and 3,746,274), with each broken variant
failing as it should.

A trial placement of the top against the final slice views of ``repairs 2`` (a copy of that build's slice
folder, ``make FLOW_BUILD=build/pre31 FLOW_CORES=4 SLICE_VIEW_SOURCE=abstract PLACED_ODB=6_final.odb
place-toe_top``) read -27.8 ps worst setup and -143.3 ps total on ``c7ba850``, against +2.5 ps in the
build of ``repairs 2``. Its worst path ran from lane 0's context read through the steering decision into
the free-credit adder::

    u_credit/free_credits[15]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1117.92 1145.68  -27.76 (VIOLATED)
    u_credit/free_credits[14]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1112.36 1138.68  -26.31 (VIOLATED)
    u_credit/free_credits[7]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1112.69 1132.23  -19.54 (VIOLATED)

In ``d1757cb`` each count is summed without the steering decision, which only selects the sum or the sum
less one (free credits) or plus one (waiting count). The same trial (``build/pre31b``) then read +32.3 ps
and no negative total, the worst endpoints now in lane 1's packet register. A first ``make signoff`` from
``e45b360`` (before ``d1757cb``) was stopped after 21 minutes in the slice's detailed routing, and its
build folder deleted.

The sign-off's function checks on ``d1757cb`` (``--only design,bench,coverage,mutants``) pass, with the
known mutant survivors only (top 17 and 105; on ``c7ba850``, slice 5 as well).

The build
---------

One ``make signoff`` from a clean clone of commit ``d1757cb`` into an empty build folder, with
``signoff/pending`` empty::

    make signoff FLOW_CORES=8 FLOW_CORES_toe_top=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

It started at 21:57 UTC. The slice's views were written at 23:27 and the top's GDS at 00:11, the record
runs ended at 00:31 and ``make metrics`` at 01:06; make ended with an error because the top did not sign
off. The slice's inputs are those of ``repairs 2``, and its flow ran the same steps: the same slacks in
its detailed routing and timing rounds (-20.45, -7.21 and -8.18 ps on extracted wires), and a final
netlist identical to that of ``repairs 2``. The top's placement read +32.3 ps worst setup and no negative
total, its repair on the global route found no setup violation and inserted 229 hold buffers, and its
round after routing read setup +22.51 ps and hold +1.84 ps on extracted wires.

The record runs::

    slice, --record, -j 12    SIGNOFF PASS toe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    top, --record, -j 12      SIGNOFF FAIL toe_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``clocks`` check failed on clock slew at TT in both modes::

    fail slew/func/TT: 81.108 ps (at most 60), u_ingress0/i2_data[20]$_DFFE_PP_/CLK; 22 of 5648 pins over
    fail slew/shift/TT: 81.108 ps (at most 60), u_ingress0/i2_data[20]$_DFFE_PP_/CLK; 22 of 5648 pins over

All 22 pins are the registers of one net, ``clknet_4_5_0_ingress_clk`` (lane 0's I2 data and ahead
registers). Its driver, a BUFx24 of the ingress region's tree, stands at (32.5, 143.6) um, at a point of
the tree's H, while its 22 registers sit at x 10.6 to 14.5 um and y 148.5 to 156.6 um, 29 um away. Its
slew is 10.9 ps at the driver's output and 73 to 81 ps at the registers, with 1.4 kOhm in three wire
segments of its trunk in the TT parasitics. Six more nets of that tree have their driver 10 to 34 um
from their registers and stayed under the limit. In ``repairs 2`` no net went over.

Every other check passed. The slice's figures are those of ``repairs 2``: setup +0.86 ps at SS, hold
+7.5 ps at FF, 37.47 mW, die 11,835 um2. The top's: setup +22.5 ps, hold +2.1 ps, 190.27 mW, 35,946 cells
at synthesis (72 fewer), die 62,404 um2 (210.688 x 296.190 um, the outline of ``repairs 2``). The mutant
draws left the known survivors (top 17 and 105, slice 5). ``make metrics`` passed on this build:
utilization 53.970% and 54.815%, hold buffers 2.49% and 1.69%, SLVT 0%, scan shift with 0 bits wrong on 8
and 38 chains, four-state, idle 4.44% (est.), IR 0.48% and 1.98% (VSS), and flat timing with every
target met (SS setup +10.5 ps, FF hold +6.7 ps, insertion 522.6 ps, flop skew 89.9 and 73.0 ps, tap
spread 4.4 and 3.6 ps). Since the top did not sign off, these rows were not committed to
``runs/signoff.csv``, which keeps those of ``repairs 2``, and ``make handoff`` was not run.

Trial of the clock step's change
--------------------------------

``flow/toe_top/clock.tcl`` now moves a tree buffer whose loads are all registers to their centroid when it
stands more than 10 um from it, before the branches are padded. The top of the build above was run again
from clock tree synthesis with that change (a copy of the build's two level folders in ``build/eco31``,
ORFS ``cts``, ``route`` and ``finish`` at 10 threads, not through ``make signoff``). The step moved seven
buffers of the ingress tree, 10.7 to 34.0 um, among them ``clkbuf_4_5_0_ingress_clk`` by 29.3 um. The
ingress gated branch then read 299.0 ps mean tap to registers (293.3 to 304.8), against 296.4 ps (291.1 to
300.8). The rounds after routing read setup +45.00 and +46.94 ps, hold -0.69 and +7.31 ps on extracted wires.

The top's sign-off on that layout (``signoff run signoff/toe_top.toml -j 12 -D flow=build/eco31``, no
record) passed 28 checks, ``clocks`` among them (10 of 10), with setup +46.9 ps and hold +1.3 ps, and failed
two that a trial cannot pass: ``levels`` (no sign-off run of the slice in that folder) and ``record``
(compared with the rows of ``repairs 2``; its power of 40.52 mW leaves out the slices, which had no run of
their own there). Flat timing on it, run by hand with the slice of the build above, met every target at FF
(setup +268.8 ps, hold +1.3 ps, insertion 363.8 ps, flop skew 89.5 ps, tap spread 17.9 ps) and missed one
at SS::

    PASS  func SS setup WNS ps              10.474   target >= 0
    PASS  func SS hold WNS ps               26.889   target >= 0
    PASS  SS insertion delay ps            555.099   target <= 600
    MISS  SS flop skew ps                  105.252   target <= 100
    PASS  SS tap spread ps                  13.806   target <= 15

The leaf step after routing found the west half of the root net 22 ps later than the east (taps at 176.5
to 180.6 ps against 154.9 to 157.3 ps, 25.7 ps spread), against 4.7 ps in the build above, and swapped the
four east leaves to their RVT twins (15.0 ps left). Every register's insertion rose with it (mean 503.2 ps
against 477.0 ps), and the flop skew at SS went over. Why the router took the root's west half a longer
way in this run was not found; the moved buffers' longer input wires lie in the same west end.

What failed or went unchecked
-----------------------------

- The top of the one ``make signoff`` failed the sign-off's clock slew at TT, so the engine of the current
  RTL is not signed off, ``runs/signoff.csv`` was not recorded again, and no release run or hand-off
  followed. The issue's layout half is open.
- The clock step's change fixes that slew in its trial, but the trial's flat flop skew at SS is 105.3 ps
  against 100 ps, from the root net's west half. The next ``make signoff`` needs the root's route settled
  first.
- The trial's top hold is thin: +1.3 ps at FF in flat timing.
- The new deadlock argument of the specification's Credits section is an argument, not a proof. The
  Murphi models hold one credit per lane and class, where the new and the old steering rule are the same
  condition, so they do not exercise what the new rule changes.
- Local CI ran on the commit of this record after it was written; the closing note of the landing gives
  its result.
