Release 1.0
===========

``make signoff FLOW_CORES=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--release`` from a clean checkout of commit
``e5c173f`` (``git worktree add --detach``, ``git status`` empty) into an empty build folder, with
``signoff/pending`` empty. It started at 05:11 UTC on 2026-12-24 and ended with make's exit status 0 after
4 hours 7 minutes (``time``: real 247m17s), with nothing else running on the machine's 15 cores. Make built
the slice from synthesis to GDS with its three views, the top from synthesis to GDS, signed off both
levels and ran every project script (``make metrics``). Timing, power and IR drop rest on typical-only
SRAM views and are estimates.

``--release`` applies the release bars: nothing may be open, and the ``record`` check compares the run's
main figures with the committed ``runs/signoff.csv`` (written by ``closure 2``) within 2%. ``closure 2``
had used ``--record`` instead, which writes that file and compares nothing, so this run is the first that
compares the two.

Verdicts::

    SIGNOFF PASS toe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS toe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed at both levels (19 of 19 figures within 2%), so no figure moved from ``closure 2``. The
figures are the same to the last digit: slice setup +13.5 ps, hold +7.0 ps, 37.54 mW, 11,894 um2; top
setup +39.1 ps, hold +7.6 ps, 190.66 mW, 62,393 um2.

Same layouts as closure 2
-------------------------

The release build was compared with ``closure 2`` (build/r10, commit ``8e83071``). The commits between
the two change the bench, the Makefile's ``handoff`` and log names, documents and one RTL comment. At both
levels the synthesized netlist, the placed, tree and routed databases, the final database, DEF and
netlist, and the slice's three Liberty views have the same bytes. The SPEF files differ only in their
``*DATE`` line. The GDS files differ in their dates, and ``strmxor -l -u`` finds no differences at either
level. The ECO rounds printed the same slacks, and the top's leaf balance the same spread
(7.3 ps before, 6.0 ps after).

Item by item, the two runs' sign-off reports (``report.json``) read the same except where the bench of
commit ``c11e45a`` moves them: the share of a run that holds ``core_rst_n`` low peaks at 1.37% in the slice
and 1.1% at the top (1.79% and 1.48% in ``closure 2``), and the top's mutants reach 29 of 30 and 19 of 20
(27 of 30 in ``closure 2``). The slice's mutants stay at 29 of 30 and 20 of 20.

Slice
-----

::

    signoff 1.6d: toe_slice (block, asap7); logs in build/signoff/toe_slice
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  grid         7 of 7 items passed, 20 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 22 s
            note: unread inputs that are listed: 10
    PASS  design       14 of 14 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 64 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  parasitics   3 of 3 items passed, 75 s
    PASS  electrical   13 of 13 items passed, 76 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 77 s
            note: paths that touch fakeram7_64x28, fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 79 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  crossings    2 of 2 items passed, 84 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  lvs          7 of 7 items passed, 117 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28, fakeregfile_128x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  macros       11 of 11 items passed, 124 s
    PASS  constrained  19 of 19 items passed, 252 s
    PASS  exceptions   3 of 3 items passed, 252 s
    PASS  clocks       10 of 10 items passed, 252 s
    PASS  sdc          20 of 20 items passed, 253 s
    PASS  bench        15 of 15 items passed, 309 s
            note: tested through a level above, as toe_tb.dut.u_slice0, toe_tb.dut.u_slice1, toe_tb.dut.u_slice2, toe_tb.dut.u_slice3
    PASS  coverage     3 of 3 items passed, 311 s
    PASS  rtl          6 of 6 items passed, 358 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  routing      6 of 6 items passed, 389 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 435 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28, fakeregfile_128x64
            note: the deck ran on 36 of the die's 132 windows; --seed draws others
            note: 11600 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 436 s
    PASS  power        3 of 3 items passed, 461 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_128x64, fakeram7_64x28 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  mutants      2 of 2 items passed, 482 s
            note: survivor 5 (all): rtl/slice/toe_slice_rules.sv:84: '!rst_n' stuck at 0, in the logic of u_rules.port_busy
    PASS  ir           2 of 2 items passed, 494 s
            note: static, with ideal supplies: VDD over its 19 pin shapes on M5; VSS over its 19 pin shapes on M5
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_ingress_x1000=2000 bench_egress_x1000=2000 bench_random_ingress_x1000=2000 bench_random_egress_x1000=1997 bench_single_slice_x1000=1000 synth_cells=32452 die_area_um2=11894 core_area_um2=11426 cell_area_um2=4743.9 wire_length_um=2.5157e+05 power_mw=37.536 period_ns=1.176 setup_slack_ns=0.013522 hold_slack_ns=0.007014 timed_endpoints=19400 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS toe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The DRC deck ran on 36 of the slice's 132 windows, which ``signoff`` draws by seed. ``closure 2`` has the
same note. The rest of the die was not checked by this run.

Top
---

::

    signoff 1.6d: toe_top (block, asap7); logs in build/signoff/toe_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  size         2 of 2 items passed, 20 s
            note: cells inside toe_slice are not counted
    PASS  grid         7 of 7 items passed, 28 s
    PASS  structure    7 of 7 items passed, 30 s
            note: latches that are listed: 3
            note: constant outputs that are listed: 2
            note: unread inputs that are listed: 22
    PASS  design       14 of 14 items passed, 38 s
    PASS  crossings    2 of 2 items passed, 55 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  equiv        6 of 6 items passed, 71 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 33 more
    PASS  parasitics   3 of 3 items passed, 88 s
    PASS  electrical   13 of 13 items passed, 89 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        48 of 48 items passed, 90 s
            note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: toe_slice
    PASS  corners      11 of 11 items passed, 92 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  bench        15 of 15 items passed, 166 s
    PASS  exceptions   3 of 3 items passed, 226 s
    PASS  constrained  19 of 19 items passed, 227 s
    PASS  clocks       10 of 10 items passed, 227 s
    PASS  sdc          20 of 20 items passed, 228 s
    PASS  coverage     4 of 4 items passed, 265 s
            note: 1 points in constant functions, or in code that constants switch off, are not counted
            note: 2 of 534 points left out, in toe_reset_sync: the reset comes from the pin only while scan_mode is high, a test-mode input that is held low in functional operation, so no functional run reaches this arm
    PASS  macros       11 of 11 items passed, 272 s
            note: fakeram7_64x28 is not placed at this level, so its views were not compared
    PASS  lvs          7 of 7 items passed, 329 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: toe_slice
    PASS  power        3 of 3 items passed, 354 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each toe_slice counts with the 37.54 mW of its own run
            note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      6 of 6 items passed, 373 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 464 s
            note: static, with ideal supplies: VDD over its 60 pin shapes on M9; VSS over its 54 pin shapes on M9
    PASS  gatesim      24 of 24 items passed, 483 s
    PASS  rtl          7 of 7 items passed, 684 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 33 more
            note: not a full proof: 30 of 18546 compare points rest on 20000 random cycles (u_steer.gen_fifo[0].u_fifo.st_data[47], u_steer.gen_fifo[0].u_fifo.storage[102], u_steer.gen_fifo[0].u_fifo.storage[157] and 27 more)
    PASS  drc          3 of 3 items passed, 1188 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
            note: the deck ran on 132 of the die's 660 windows; --seed draws others
            note: 62489 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1286 s
            note: all: set aside by rule, without proof, and redrawn: 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 17 (all): rtl/top/toe_clocks.sv:53: '!rst_n' stuck at 0, in the logic of u_clocks.band_enable
            note: survivor 106 (control): rtl/top/toe_clocks.sv:51: '!rst_n' stuck at 0, in the logic of u_clocks.ingress_enable
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_ingress_x1000=2000 bench_egress_x1000=2000 bench_random_ingress_x1000=2000 bench_random_egress_x1000=1997 bench_single_slice_x1000=1000 synth_cells=34398 die_area_um2=62393 core_area_um2=61293 cell_area_um2=4996.5 wire_length_um=2.667e+05 power_mw=190.66 period_ns=1.176 setup_slack_ns=0.039074 hold_slack_ns=0.007612 timed_endpoints=24778 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS toe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The DRC deck ran on 132 of the top's 660 windows. The ``rtl`` check rests 30 of 18,546 compare points on
20,000 random cycles, not on a proof. The mutant check keeps the two survivors whose reasons the
specification gives (Verification, Mutants); those reasons were not run through a proof tool.

Project scripts
---------------

Run by make after the sign-off, on the outputs of make's sign-off folders (result lines from the run's
log; the flat-timing logs are ``build/metrics/flat_MODE_CORNER.log``):

=================================  ==========================================  ======
script                             result                                      verdict
=================================  ==========================================  ======
utilization, slice / top           53.977% / 54.908%                           PASS
hold buffers, slice / top          2.224% / 1.614% (1,106 buffers at the top)  PASS
SLVT share, top / engine           0% / 0% (169,179 cells)                     PASS
scan shift, slice                  8 chains, 4,602 flops, 0 bits wrong         PASS
scan shift, top                    38 chains, 24,147 flops, 0 bits wrong       PASS
four-state run                     447 cycles, 34 offered, 32 sent             PASS
idle power at TT                   2.80 of 61.57 mW, 4.54% (est.)              PASS
flat timing, func SS               setup +13.5 ps, hold +19.0 ps               PASS
flat timing, func FF               setup +279.6 ps, hold +7.6 ps               PASS
flat timing, shift SS and FF       every target met                            PASS
=================================  ==========================================  ======

=========================  =============  =============
flat timing                SS             FF
=========================  =============  =============
setup WNS, func            +13.5 ps       +279.6 ps
hold WNS, func             +19.0 ps       +7.6 ps
insertion delay, max       522.7 ps       327.4 ps
flop skew                  82.5 ps        50.8 ps
tap spread                 5.7 ps         1.7 ps
=========================  =============  =============

Every figure equals ``closure 2``'s, and the tap-pair tables of the four runs are the ones in
``tap-pairs-2.rst``. Make's own logs now hold all four runs (the log names keep the mode since commit
``e6e58c2``).

Hand-off views
--------------

``make handoff FLOW_CORES=4`` on this build took 1 min 22 s, rebuilt nothing and wrote 22 views in
build/handoff. Its ``MANIFEST`` names commit ``e5c173f`` with a clean tree (``--release`` writes nothing
into the checkout) and reads PASS for both levels. The netlists, LEF, Liberty and SDC have the checksums
of the ``closure 2`` views; the GDS and SPEF files differ only in their dates, as above. One set of RC
rules serves every corner, so the three SPEF files of a level are the same file.

Open after the release
----------------------

Nothing is open in ``signoff/pending``. What this release leaves open:

- The SRAMs have typical-only views, so every timing, power and IR figure that touches them is an
  estimate (integration notes, Open items).
- A mirrored placement of the engine has not been checked against the controller's floorplan
  (integration notes, Open items).
- The DRC deck ran on a drawn share of each level's windows (above), not on the whole die.
- The three mutant survivors (slice 5, top 17 and 106) are equivalent by the reasons in the specification
  (Verification, Mutants), which were not run through a proof tool.

Changes to documents after the release
--------------------------------------

Two findings on this release changed documents that cite it. No layout or figure of the release changed.

- The specification's floorplan section led with the plan's sizes (a 35 um band, a 77.5 x 96.5 um slice).
  It now derives the sizes from the built figures of ``closure 2``, which this release rebuilt, and keeps
  the plan's estimate in one sentence. The other sections that quoted planned sizes give the built ones.
- The hand-off's three SPEF files of a level carry one extraction under SS, TT and FF names. The manifest
  now says so for each file. ``make handoff FLOW_BUILD=build/rel FLOW_CORES=1
  SIGNOFF_OUT=<release build>/signoff`` on this build, with the new ``scripts/handoff.sh``, took 1 min 35
  s, wrote the same 22 views with six such lines in the manifest, and read PASS for both levels. Its
  SDC copies now begin by setting the grade (850), since the constraints also serve the 950 MHz grade.
