Closure 2
=========

``make signoff FLOW_BUILD=build/r10 FLOW_CORES=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` from a clean
checkout of commit ``8e83071`` with an empty build folder. Make built the slice from synthesis to GDS and
its three views (80 minutes), the top from synthesis to GDS (73 minutes, 54 of them in the route stage with
its rounds and leaf balance), signed off both levels and ran the project's scripts, 3 hours 59 minutes from start to end. This build has the slice
shaped from the engine's ratio and the reset removal buffers added after the tree. Timing, power and IR drop
rest on typical-only SRAM views and are estimates.

Verdicts::

    SIGNOFF PASS toe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS toe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff/pending`` was empty. ``record`` is not applicable because ``--record`` wrote the figures to
``runs/signoff.csv`` instead of comparing them.

Slice
-----

::

    Slice size: cells 4497.1 um2, free 8327.9 um2, keep-outs 3094.5 um2, core 98.874 x 115.560 um

The core is 428 rows tall, one row less than in ``slice route 5``, and the die is 101.034 x 117.720 um
(11,894 um2 against 11,900). The three timing rounds on the routed database read::

    ECO round 1: setup -28.91 ps, hold -1.78 ps on extracted wires
    ECO round 2: setup 13.77 ps, hold -2.72 ps on extracted wires
    ECO round 3: setup 11.24 ps, hold 6.74 ps on extracted wires

At sign-off: setup +13.5 ps at SS, hold +7.0 ps at FF, static IR drop 0.49%, power 37.54 mW at TT, clock
arrival 319.8 ps at SS, mutants 29 of 30 and 20 of 20, no DRC marker outside the stock rules.

Top
---

::

    Top size: cells 4814.8 um2, band 57.78 um tall with 8783.1 um2 free, die 211.228 x 295.380 um (1.40:1)

The die is 62,393 um2 at 1.398:1, and ``make check-floorplan-toe_top`` passes with 0 misses (it failed at
1.406:1 in ``closure 1``). The band came out one row shorter than the 58.05 um that the slice's shape
assumed, which moves the ratio by 0.0013.

After the tree, the removal edit added buffers ahead of the reset input's buffer until removal had 40 ps
on placement wires::

    Reset removal slack -16.2 ps with 0 buffers
    Reset removal slack 1.4 ps with 1 buffers
    ...
    Reset removal slack 38.4 ps with 5 buffers
    Reset removal slack 47.7 ps with 6 buffers

At sign-off removal at ``u_reset_sync`` keeps 58.6 ps at SS, 42.4 ps at TT and 33.4 ps at FF (it missed by
14.6 ps in ``closure 1``), and recovery keeps 479 ps. Every branch was padded to the slice's 309.4 ps, and
the tap spread on placement wires was 5.7 ps. The timing rounds and the leaf balance on the routed database
read::

    ECO round 1: setup 5.54 ps, hold -1.38 ps on extracted wires
    ECO round 2: setup 39.09 ps, hold 7.03 ps on extracted wires
    Tap spread at the slow corner: 7.3 ps before, 6.0 ps after (6.2 ps expected)

At sign-off: setup +39.1 ps at SS, hold +7.6 ps at FF, port skew 25.6 ps and clock skew 88.5 ps at SS,
static IR drop 1.77% on VDD and 1.89% on VSS with each slice at its own 37.54 mW, power 190.7 mW at TT,
mutants 27 of 30 and 19 of 20 on the bench of this commit. The drop of the two levels adds up to 2.38%
against 3%.

Project scripts
---------------

Run by make after the sign-off, on the outputs of make's sign-off folders:

=================================  ==========================================  ======
script                             result                                      verdict
=================================  ==========================================  ======
utilization, slice / top           53.977% / 54.908%                           PASS
hold buffers, slice / top          2.224% / 1.614%                             PASS
SLVT share                         0%                                          PASS
scan shift, slice / top            8 and 38 chains flushed, 0 bits wrong       PASS
four-state run                     447 cycles, 34 offered, 32 sent             PASS
idle power at TT                   2.80 of 61.57 mW, 4.54% (est.)              PASS
=================================  ==========================================  ======

Flat timing was also run by hand while make ran the idle power script, with the same script and inputs at
two threads a run (``build/metrics_hand``). Make's own flat-timing step passed all four runs (no failure
reported, make exited without error), but its logs hold only the shift runs: the log name lost the mode in
the shell, so each shift run overwrote its func log (fixed in commit ``e6e58c2``). The func figures below
are therefore the hand runs', and make's shift logs match the hand runs to the last digit.

=========================  =============  =============
flat timing                SS             FF
=========================  =============  =============
setup WNS, func            +13.5 ps       +279.6 ps
hold WNS, func and shift   +19.0 ps       +7.6 ps
insertion delay, max       522.7 ps       327.4 ps
flop skew                  82.5 ps        50.8 ps
tap spread                 5.7 ps         1.7 ps
=========================  =============  =============

The tap spread at SS reads 145.7 ps (steer) to 151.4 ps (egress) over the eight leaf ends, the slices'
pins at 146.4 to 150.8 ps. Flop skew rose from 70.0 ps in ``closure 1`` to 82.5 ps: the slice's own
insertion delay fell from 343.6 to 309.4 ps, and the top's gated branches now spread 287.5 to 316.6 ps
around it (band) on placement wires.

Tap pairs at func, worst of each class (slack in ps; OCV late minus early on the unshared tree; hold buffers
on the worst hold paths, top / slice)::

    class                       SS setup   FF hold   SS OCV   FF OCV   hold bufs (FF)
    region gate enable             145.6     124.9     83.5     51.9     0/0
    slice root gate enable         267.5     102.0     95.2     59.9     0/18
    slice to slice over eph_       664.0      69.9    111.6     68.0     0/356
    slice to slice over epv_       634.5     146.4    111.1     67.4     0/124
    slice to top                   152.3      15.5    114.8     73.3     6/0
    slice, same tap                 13.5       9.4     86.1     51.5     0/3516
    top tap to top tap              39.1       7.6    103.9     66.7     269/0
    top to slice                   380.9      43.3    106.9     67.3     0/1632
    top, same tap                   74.3       8.2     77.2     45.2     601/0

Views and floorplan checks
--------------------------

``make check-floorplan-toe_slice`` and ``make check-floorplan-toe_top`` pass with 0 misses on the placed
databases. ``make handoff`` of commit ``8e83071`` was started after the sign-off and stopped within
minutes: it went through the stage targets, wrote the slice's views again (the same bytes) and merged the
slice's GDS again from the same DEF, and the flow then took the top as stale and began to rebuild it up to
placement. The top's GDS, databases, netlists and SPEF of this build were not touched (their checksums
match the ones the top's sign-off recorded); the slice's GDS changed by its merge date, and an XOR of it against the slice cell inside the top's signed-off GDS (``strmxor -u``) found no differences.
The Makefile's handoff now reads the signed-off databases without any stage target (commit ``511764c``),
and the views were then written by hand with the same commands: 22 views of both levels in build/handoff with their ``MANIFEST``, which names
commit ``8e83071``, reads PASS for both levels and marks the tree dirty, because ``--record`` had rewritten
``runs/signoff.csv`` in the checkout. The fixed target itself, run from commit ``d726ed2`` on the same build
(``make handoff FLOW_BUILD=build/r10 FLOW_CORES=4`` with the sign-off and hand-off folders named), took 1 min
48 s, rebuilt nothing, and wrote the same 22 views: the checksums of the two manifests agree file for file.

Pictures: ``toe_top_route.png``, ``toe_slice_route.png`` and ``toe_top_clocks.png``, scaled down from the
flow's final report images of this build.
