Release 1.1, try 1
==================

The first release run of both grades from one commit. It did not make release 1.1: the 850 MHz grade
passed with the release bars, the 950 MHz grade's slice passed with them, and the 950 MHz grade's top
failed two items of its sign-off (clock slew at TT and one output's slew at SS). Timing, power and IR drop
rest on typical-only SRAM views and are estimates.

What ran
--------

Two clean checkouts of commit ``dcddbcc`` (``git worktree add --detach``, ``git status`` empty), each into
an empty build folder, both grades side by side from 20:54 UTC on 2026-12-24, with ``signoff/pending``
empty:

- 850 MHz: ``make signoff FLOW_CORES=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--release``.
- 950 MHz: ``make GRADE=950 signoff FLOW_CORES=7 SIGNOFF_CORES=7 SIGNOFF_ARGS="--release --record"``.

The 950 MHz grade had no record rows for its top, so its run asked for ``--record`` beside ``--release``.
``signoff`` refuses that pair before it runs any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Make had built both levels of the grade by then (slice GDS at 22:52, top GDS at 00:21, 3 hours 27 minutes
from the start). Its ``make metrics`` then found no sign-off folders and failed, and make ended with exit
status 2. The grade's sign-off then ran by hand in that checkout, on make's layouts:

===  =============================================================================  ================================
run  command (``signoff run``, ``-D flow=build/flow950``)                           verdict
===  =============================================================================  ================================
1    ``signoff/toe_slice_950.toml -j 5 --record``                                   PASS, 28 passed
2    ``signoff/toe_top_950.toml -j 6 --record``, started 20 s after run 1           FAIL: clocks, electrical, levels
3    ``signoff/toe_slice_950.toml -j 5 --release --out .../release_toe_slice_950``  PASS, 29 passed, record 19/19
4    ``signoff/toe_top_950.toml -j 2 --only levels --out .../levels_top_950``       levels passed
5    ``signoff/toe_top_950.toml -j 7 --record --out .../rec2_toe_top_950``          FAIL: clocks, electrical
===  =============================================================================  ================================

Run 2 started before run 1 had judged the slice's GDS, so its ``levels`` check found no run of the slice,
and the top took no power from its slices: 45.66 mW and an IR drop of 1.20%, against 190.66 mW and 1.89% at
850 MHz with the slices loaded. Those figures are not the grade's, and run 2's record rows are not kept.
Run 4 shows that ``levels`` passes once the slice's run exists. ``make GRADE=950 metrics`` ran by hand after
run 2, on run 2's and run 1's outputs (``build/signoff/toe_top_950`` and ``toe_slice_950``).

850 MHz grade
-------------

Verdicts, with ``record`` comparing every main figure with the rows of release 1.0::

    SIGNOFF PASS toe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS toe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed 19 of 19 at both levels. The synthesized netlist, the placed, tree, routed and final
databases, the final DEF and the final netlist of both levels have the bytes of release 1.0's build
(``cmp``), the ECO rounds printed the same slacks, and the top's leaf balance the same spread (7.3 ps
before, 6.0 ps after). Every check's line reads as in release 1.0 except ``lock``, which has 3 items (2 in
1.0) since the lock holds the grade's limits too, and the notes are the same (the DRC deck's windows, the
survivors, the estimates). The project scripts:

=================================  ==========================================  ======
script                             result                                      verdict
=================================  ==========================================  ======
utilization, slice / top           53.977% / 54.908%                           PASS
hold buffers, slice / top          2.224% / 1.614%                             PASS
SLVT share, top / engine           0% / 0%                                     PASS
scan shift, slice and top          8 and 38 chains, 0 bits wrong               PASS
four-state run                     447 cycles, 34 offered, 32 sent             PASS
idle power at TT                   2.80 of 61.57 mW, 4.54% (est.)              PASS
IR maps, slice / top               0.49% / 1.89% worst (VSS)                   written
flat timing, func SS / FF          setup +13.5 / +279.6 ps, hold +19.0 / +7.6  PASS
flat timing, shift SS and FF       every target met                            PASS
=================================  ==========================================  ======

Every figure equals release 1.0's: insertion 522.7 ps, flop skew 82.5 ps and tap spread 5.7 ps at SS
(50.8 and 1.7 ps at FF). The tap-pair tables of the four flat-timing runs equal release 1.0's line for line,
with the new SLVT column at 0 on every pair. Make ended with exit status 0 at 01:27 UTC, 4 hours 33 minutes
after the start, with the grade's run beside it.

950 MHz grade
-------------

Flow
~~~~

Both netlists are byte for byte those of release 1.0. The grade's repair on the global route ran with the
margins of commit ``249e824``: setup 45 ps in the slice and 30 ps at the top, hold 20 ps at both levels.

=================================  ===================  ===================
step                               slice                top
=================================  ===================  ===================
repair on the global route         setup +15.7 ps,      setup +33.6 ps,
                                   hold +18.4 ps        hold +11.1 ps
first round on extracted wires     setup +12.8 ps,      setup +25.2 ps,
                                   hold +8.0 ps         hold +4.2 ps
=================================  ===================  ===================

Neither level needed a repair after detailed routing, so the router's crash (``grade slice route 1``) did
not come up. In the slice the setup repair stopped at +24.8 ps on the epoch link's gate enable
(``u_epoch/u_link_gate/u_icg/ENA``), which no more SLVT speeds up. The hold repair at 20 ps of margin, which keeps only the flow's 10 ps
of setup margin, then added 2,112 hold buffers, and with legalization and the incremental route setup
ended at +15.7 ps. Detailed
routing took only 2.9 ps of setup this time (20.3 ps in the fifth slice route at 14 threads). The top's leaf
balance left a tap spread of 6.3 ps at SS (8.1 ps before).

Slice
~~~~~

Run 3, with the release bars and ``record`` comparing run 1's rows::

    SIGNOFF PASS toe_slice_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=4950.4 wire_length_um=2.5649e+05 power_mw=41.987 period_ns=1.052
             setup_slack_ns=0.012803 hold_slack_ns=0.013159 timed_endpoints=19400 ...

Setup +12.8 ps at SS, hold +13.2 ps at FF, 41.99 mW, static IR 0.54% of 0.7%, utilization of the placed
core 54.26%, port skew 16.6 ps, 529 SLVT cells of 36,010. The cell area grew from 4,794 um2 (``grade slice
sign-off 1``) to 4,950 um2 with the hold buffers. The DRC deck ran on a drawn share of the windows, as in
1.0.

The abstract (``scripts/lef_compare.py`` against release 1.0's): the same outline (101.034 x 117.72 um),
the same 283 pin names, every pin on the same edge and layer; 67 pins have the same shapes and 216 moved
along their edge by 0.1 to 25.7 um (median 1.5 um), the same moves as in ``grade slice route 1``. The
obstructions cover 11,732.9 um2 on each layer (11,741.0 in 1.0) and add SLVTN and SLVTP.

Top
~~~

Run 2 failed on two items of the grade's own, besides ``levels``::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_credit/_2667_/Y 0.3387 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_credit/_2667_/Y 0.3387 ns (at most 0.32)
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 77.131 ps (at most 60), u_ingress0/i2_ahead[2]$_DFFE_PP_/CLK; 32 of 5744 pins over
            fail slew/shift/TT: 77.131 ps (at most 60), u_ingress0/i2_ahead[2]$_DFFE_PP_/CLK; 32 of 5744 pins over

Read in the final databases of both grades:

- ``u_credit/_2667_`` is an INVx1 that drives the output ``crd_grant[5]`` on the west edge. At the grade it
  sits at x = 137.8 um, so its net spans 136.7 um to the pin; in 1.0 it sat at x = 131.2 um, and the same
  net passed. The flow's design repair left a one-sink output net of that length on an x1 driver at both
  grades.
- The 32 flops belong to the ingress tap's leaf ``clknet_4_7__leaf_ingress_clk`` (20 sinks). The tree put
  its BUFx24 at x = 32.5 um, and the database after the tree already has it there, while its sinks lie
  between x = 9.4 and about 20 um. In 1.0 the same buffer sits at x = 13.1 um among its sinks. The grade's
  placement, timed at 1.052 ns, is another placement, and the tree placed this leaf's buffer away from its
  cluster.

Twelve of the ingress tap's 24 tree buffers stand in one column at x = 32.508 um at the grade (four in
1.0), as if the cells west of that line left no room when the buffers were legalized. The grade's setup
repair after the tree works in that region, on the context-table read into the ingress and steering units
(``grade place 1``); whether it pushed the buffers out was not read.

Run 5, with ``levels`` passing, gave the grade's top figures with its slices loaded::

    SIGNOFF FAIL toe_top_950 (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=5333.1 wire_length_um=2.7165e+05 power_mw=213.61 period_ns=1.052
             setup_slack_ns=0.013753 hold_slack_ns=0.006124 timed_endpoints=24778 ...

The two failed items are those of run 2; every other check passed. Setup +13.8 ps at SS, hold +6.1 ps,
port skew 19.1 ps, clock skew 71.5 ps, 213.61 mW (1.120 times 1.0's 190.66 mW), the die 62,393 um2,
mutants 29/30 and 19/20 (control). The static IR drop with each slice at its own 41.99 mW is 14.81 mV on
VSS (2.12%) and 13.88 mV on VDD (1.98%) against the grade's 2.3%, both at the slices' supply pins as in
1.0; the review had expected 2.11% and 2.01% (finding F1). ``toe_top_950_ir_vss.png`` is the VSS map
(``scripts/ir_map.py`` on run 5's voltage file, on the 16.1 mV scale of the top's share; the slices are
single points in that file, so the map shows the band). Run 5's record rows replaced run 2's in
``runs/signoff.csv``.

Neither fault is in ``signoff/pending``: both are faults of this build, not targets that three attempts
missed.

The engine's abstract (``make GRADE=950 FLOW_CORES=1 handoff`` on this build, 1 min 49 s, then
``scripts/lef_compare.py`` against release 1.0's): the same outline (211.228 x 295.38 um), the same 352
pin names on the same edges and layers, and the same shapes for the 60 VDD and 54 VSS bump pins,
``core_clk`` and ``core_rst_n``; 108 pins keep their shapes. But 244 pins, every one of them an ingress or
egress pin, moved along their edge by 0.05 to 23.4 um (median 2.8 um): pin placement follows the grade's
timing-driven placement. The controller's routes to those pins would differ between the grades, so the
grade is not yet the drop-in that the job asks for. The obstructions cover the same area and add SLVTN and
SLVTP. The hand-off's manifest names the commit with a dirty tree (the record rows of runs 1 and 2) and
reads FAIL for the top.

Project scripts
~~~~~~~~~~~~~~~

``make GRADE=950 metrics`` by hand on runs 1 and 2 (logs in ``build/metrics950``), from 01:17 to 02:02
UTC, exit status 0:

=================================  ===============================================  ======
script                             result                                           verdict
=================================  ===============================================  ======
utilization, slice / top           53.977% / 54.908%                                PASS
hold buffers, slice / top          5.031% / 6.701% (3,413 and 4,902 buffers)        PASS
SLVT share, slice / top / engine   1.469% / 0.157% / 1.187% (2,178 of 183,448)      PASS
scan shift, slice and top          8 and 38 chains, 0 bits wrong                    PASS
four-state run                     447 cycles, 34 offered, 32 sent                  PASS
idle power at TT, at 1.052 ns      3.02 of 69.59 mW, 4.34% (est.)                   PASS
flat timing, func SS / FF          setup +12.8 / +213.9 ps, hold +30.2 / +7.4 ps    PASS
flat timing, shift SS and FF       every target met (hold +30.2 / +7.4 ps)          PASS
=================================  ===============================================  ======

=========================  =============  =============
flat timing, func          SS             FF
=========================  =============  =============
setup WNS                  +12.8 ps       +213.9 ps
hold WNS                   +30.2 ps       +7.4 ps
insertion delay, max       516.9 ps       321.3 ps
flop skew                  79.5 ps        58.3 ps
tap spread                 5.8 ps         3.3 ps
=========================  =============  =============

The idle ratio's two simulations ran at 1.052 ns (the bench's window of 1,000 idle cycles took 1,052 ns),
with the SLVT Liberty at TT and both levels' SPEF. The IR maps that this make run drew for the top came
from run 2, without the slices' power; the committed map is run 5's (above).

Tap pairs at func FF (``build/metrics950/flat/func_FF_taps.rpt``), by class. Hold and OCV in ps; the hold
buffers are top / slice; SLVT counts the SLVT cells on each pair's worst hold paths, summed over the
class's pairs:

::

    class                          pairs  paths    setup     hold     OCV   hold bufs  SLVT
    region gate enable                20     29    471.4    122.8    49.8     0/0         9
    slice root gate enable            20     48    566.3    101.4    55.7     0/39       34
    slice to slice over eph_           4     64    799.3     77.4    64.4     0/360     108
    slice to slice over epv_           4     32    702.7    140.1    64.2     0/108      52
    slice to top                      12   3488    471.6     19.0    72.0     3/140       4
    slice, same tap                    4  18424    365.4     13.2    50.0     0/10964   152
    top tap to top tap                10   4746    339.8     14.8    65.2   257/0        45
    top to slice                       8    468    607.8     54.2    67.0     0/2112     20
    top, same tap                      4   5745    334.8     14.1    47.0  4414/0        14

Every cross-tap class keeps positive hold at FF with SLVT cells on its hold paths: 14.8 ps at worst from
one top tap to another (45 SLVT cells on those pairs' paths) and 19.0 ps from a slice to the top. The
worst cross-tap OCV is 72.0 ps (73.3 ps in 1.0). At SS the worst setup across taps is +13.8 ps (top tap to
top tap) and inside one slice tap +12.8 ps; the region gate enables keep +52.0 ps. The tables of shift
mode and of SS are in the same folder. The flat hold minimum of 7.4 ps at FF is the output path
``u_egress1/eg_valid`` to ``eg1_valid``, which the tables leave to the port budgets.

What is open
------------

- The 950 MHz grade's top: the two slews above. A fix belongs in the flow: the tree's leaf buffer placed
  away from its sinks, and an output net of 137 um on an x1 driver. The timing rounds after routing can't
  repair at the grade (the router's crash), so the fix must come before detailed routing, and the grade's
  top must be built, signed off and recorded again.
- Release 1.1 itself: both grades from one commit with the release bars, after that fix. The 850 MHz half
  of this try rebuilt 1.0 exactly and would have to run again from the new commit.
- The hold repair at 20 ps of margin raised the grade's hold buffers to 5.0% (slice) and 6.7% (top) of the
  cell area, against 2.2% and 1.6% in 1.0 and the 8% target. The slice's route kept 13.2 ps of hold, and a
  margin nearer the 8.5 ps that routing took would spend less of that target.
