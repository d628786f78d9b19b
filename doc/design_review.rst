Kastelruth-TOE design review
============================

The architecture was reviewed before any design work by reviewers who had no part in it and had only the
requirements and the specification. The first review worked concrete cases through the design step by
step: area and pins against the floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the design's own hazards. Its twelve findings (R1 to R12) were fixed in the
specification. The changes that followed had the same kind of review, a reading of the changed text with
nothing run, which gave six more cases (S1 to S6). The closure of the routed design added findings from
reading its runs (C1 to C8), and the clock-gate change of that closure had a review of its own, one
reviewer working concrete cases through the RTL and simulating them (G1 to G5). The 950 MHz grade's plan had
one review against its budgets and limits, given the requirements, the plan, the proposed limits and the
records of release 1.0 (F1 to F3).

Each row names the run that must show the fix. Bench runs are the testbench's ``+test=`` runs, model runs
are the Murphi models of ``make model``, and flow runs are named by block and stage. The last column says what has
been run against each row so far.

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 30 16 5

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - Only slice 0 has traffic, so slices 1 to 3 are gated. A fence marker reaches their gated input
       registers and is lost, so that fence and every later one hang, and after eight fences both lanes
       stop. A rule read to a sleeping slice is never answered and lane 1 hangs. A wake signal one cycle
       ahead is not possible, because the slice is known only after the I2 read.
     - serious
     - Port registers, markers, pending fences, drain epochs and link registers on the always-on branch.
       The core gate opens from their valid bits.
     - bench fences (idle slices), config (every slice asleep), latency (first descriptor to each
       sleeping slice)
     - fences, config and latency bench runs pass (sign-off bench check, commit 68b1dc5)
   * - R2
     - The posted window is full of stream 9, and a posted descriptor of stream 21 and then a posted fence
       of stream 9 are spilled. A completion of stream 9 that may pass posted enters its window, sees only
       the stream-21 entry and overtakes its own stream's fence. With strict rows the same check also held
       unrelated streams behind any spilled queue.
     - serious
     - A list of up to eight pending fences (stream and stamp) per slice, and per queue a vector of the
       rule rows present in its SRAM part, so the class check applies only where the stream may be.
     - bench fences (fence deep in a spilled queue), model pipeline
     - fences bench run and the pipeline model pass; the model's broken variants (row vector cleared early, refill hidden) fail as they should
   * - R3
     - A lane-0 descriptor waits sixth in a staging FIFO. A lane-1 fence steered a cycle later is released
       by the epochs and reaches its pin about 14 cycles before it. At ingress, a lane-1 fence accepted
       after a lane-0 descriptor still held at I3 gets a marker that does not cover it.
     - serious
     - The merge holds a fence until all eight staging FIFOs and the response path have sent what they
       held when it arrived. A fence is steered only once the other lane holds nothing older.
     - bench fences (backlog on the other lane), model messages
     - fences bench run and the messages model pass; the variant that steers a fence past the other lane fails as it should
   * - R4
     - With one steering port per slice, two lanes picking slices at random collide one cycle in four and
       one lane loses that cycle, so ingress is capped at 2 - 1/4 = 1.75 per cycle.
     - serious
     - A four-deep steering FIFO per slice in the top, written by both lanes. Markers go through all four.
     - bench workload (``FIGURE ingress_x1000``), random
     - workload 2000 in and 2000 out, random 2000 in and 1997 out (sign-off bench check, commit 68b1dc5)
   * - R5
     - With 16 credits of a class on an idle engine, a lone descriptor goes round the want and grant loop,
       is ready at edge 6, issues at edge 11 and reaches its pin at edge 16, over the 14-cycle bound. A
       fence in an idle engine also waited two link hops for the epochs.
     - serious
     - A credit is taken at steering when more are free than are owed to older descriptors of its lane
       and class. Late grants go only to ready entries. ``st_drained`` lets a fence skip slices that held
       nothing older.
     - bench latency (single free credit, fences in an idle engine), credits (one, two, four buffers)
     - latency bench run: 12 cycles in every case; credits run passes (commit 68b1dc5)
   * - R6
     - Stream 4 (strict) is moved onto slice 1, whose rule row 1 belongs to stream 5 (completions pass
       posted). Stream 4 then follows stream 5's rule, and a write for either changes both.
     - serious
     - A stream moves only by swapping slices with an idle stream of the same bits 7:2. The decoder
       refuses a swap when either stream is busy. (Changed again by S4.)
     - bench config (swaps, refused swaps)
     - config bench run passes (commit 68b1dc5)
   * - R7
     - ASAP7 has no scan flop with an asynchronous reset (SDFH and SDFL have none, DFFASRHQN has no scan
       input), so every asynchronously reset top flop would fall outside the six chains.
     - serious
     - Only the two synchroniser flops see ``core_rst_n``. Every other flop is reset synchronously and
       scanned, and ``scan_mode`` takes the reset from the pin.
     - scan shift simulation of every chain, four-state reset simulation, bench reset
     - scan shift simulation passes on all 38 chains of the placed engine (``scripts/scan_shift.sh``); the four-state Icarus run leaves no control output unknown after reset (``scripts/four_state.sh``); reset bench run passes
   * - R8
     - A fabric released by the same reset returns its credit pool while the synchroniser still holds the
       engine, and those credits are dropped. After a reset of the engine alone the fabric cannot tell when
       to advertise again.
     - serious
     - Output ``eg*_crd_ready``, low in reset and during the sweeps. Returns are ignored while it is low,
       and the fabric advertises every free buffer once it rises.
     - bench reset (credits returned during and after reset, fewer buffers after reset)
     - reset bench run passes (commit 68b1dc5)
   * - R9
     - About 5,100 scan flops at the top take about 1,850 um2, so the top's cells come to about 2,350 um2,
       which is 63% in the 21.5 um band then planned, against the 55% target.
     - serious
     - The band is sized from a flop count, and the top's FIFOs drop descriptor bits 31:16. The band has
       since been set by the upright SRAMs (S3).
     - size check of the first synthesis, floorplan check in CI (utilization)
     - not met as planned: the top's logic is 33,037 cells at synthesis against 13,000, so the band is 59.4 um, not 24 (runs/top-place-2); utilization 54.1% at placement
   * - R10
     - About 980 cross-tap port bits, scan hold and the top's own tap-to-tap paths give about 3,300 hold
       buffers, 8 to 10% of the top's cells, if port hold is fixed at the top.
     - minor
     - Slice port budgets with minimum delays, so that port hold is padded inside the slices. Scan chains
       ordered by tap, SRAM clocks early.
     - hold-buffer share script at each level
     - hold buffers are 2.1% of the slice's cell area and 2.0% of the top's on the routed layouts (``scripts/hold_share.tcl`` on the sign-off databases of ``slice route 3`` and ``top route 2``, project scripts 2)
   * - R11
     - With only a gate at each top tap, waking the ingress region needs a combinational path from the
       pins to the gate enable, which leaves about 270 ps where the input registers have 612 ps.
     - minor
     - Each top tap splits into its region's gate and a short always-on branch padded to the same delay.
     - bench idle and latency, gating slack in the sign-off timing of the top
     - idle and latency bench runs pass; setup, hold and gating slack of the routed top pass at every corner in both modes, with the slices by their views (top sign-off 2), and flat across both levels (project scripts 2)
   * - R12
     - A 128x64 SRAM has its pins on a long vertical edge, and four turned to face the window logic would
       need 134 um in the 109 um slice then planned.
     - minor
     - Queue SRAMs stand upright in mirrored pairs, with their pins facing a shared channel that leads to
       the window logic.
     - slice floorplan and global route (flow run), floorplan check in CI (macro orientation)
     - queue SRAMs stand in mirrored pairs; the 8 um channel overflowed in global routing and is now 16 um, and the SRAMs are flipped to bring their clock pins to the channel's mouth (runs ``slice route 1`` and ``slice route 2``); the slice routes with no violation and signs off (slice sign-off 2)
   * - S1
     - A swap of two lane-0 streams while lane 0 carries their traffic. A descriptor of one stream sits in
       I2 with the old context row, and its I3 write-back lands after the swap has written that row, so the
       ingress sequence and the slice field are overwritten.
     - serious
     - The swap stops the lane before I2 and keeps it stopped until all rule and context rows are written.
       It refuses (status 2) when I2 holds a descriptor of either stream, rather than waiting for I2 to
       empty, because of S7.
     - bench config (lane-0 swap with traffic right up to the packet, lane-1 swap racing lane-1 traffic)
     - config bench run passes (commit 68b1dc5)
   * - S2
     - A lane-1 completion fence holds the last lane-1 completion credit and waits at the merge for a rule
       read answer in the response path. The answer waits in that path for a completion credit, which only
       the fence's departure would free.
     - serious
     - An answer takes its credit before it enters the response path, and a fence waits only for answers
       already in that path.
     - bench credits (one lane-1 completion credit shared by a fence and an answer), model messages
     - credits bench run and the messages model pass; the model's variant with the credit taken at the head of the response path deadlocks as it should
   * - S3
     - The band (24 um) was lower than a 128x64 SRAM (33.6 um), so the four top SRAMs were turned by 90
       degrees, which ASAP7, like any FinFET process, does not allow.
     - serious
     - Upright SRAMs only. The die becomes a portrait 163 x 228 um (1.4:1) with a 35 um band, the context
       SRAMs at its west end and the egress SRAMs at its east end, and slices of about 77 x 97 um.
     - top floorplan (flow run), floorplan check in CI (macro orientation), sign-off macros check
     - top placed with upright SRAMs only, 1.40:1 die (runs/top-place-2); the floorplan check rejects an R90 macro
   * - S4
     - Streams 24 (ingress and egress sequence 9) and 25 (both 0) are idle and are swapped by exchanging
       whole context entries. Stream 24 then counts ingress from 0 against an egress of 9, so nine
       descriptors later it looks idle while they are still in flight, and a second swap is accepted.
     - serious
     - The swap exchanges only the slice fields. Each stream keeps its own ingress and egress sequences.
     - bench config (swaps of streams with different histories, a second swap, context reads)
     - config bench run passes (commit 68b1dc5)
   * - S5
     - Two fences on different lanes enter two staging FIFOs. If each takes its snapshot of the other FIFOs
       when it reaches its head, each can count the other as something it must wait for, and neither
       leaves.
     - serious
     - The snapshot is taken when the fence enters its staging FIFO, so only the older fence is counted by
       the younger.
     - bench fences (two fences back to back, more than eight fences, random fences), model messages
     - fences bench run and the two-fence messages model pass
   * - S6
     - The port budgets (612 ps in, 553 ps out, 700 ps at the slice ports) appear to leave out the
       insertion delay of about 430 ps, which would break setup at the ports and hold at the ingress.
     - minor
     - None needed. The sign-off command counts port budgets from the mean clock arrival at the port
       registers, so the insertion delay is not charged to them, and hold at the ingress needs only the
       cross-tap spread and the 8 ps of uncertainty. The specification now says so.
     - first placed top with a built tree (flow run), its port timing in sign-off, hold-buffer share
       script
     - on the routed layouts, slack and the port-register skew (clocks check) pass at the top and in the slice (slice sign-off 2, top sign-off 2); hold buffers are 2.1% and 2.0% of cell area; flat timing across both levels meets setup and hold in both modes at SS and FF (worst hold +6.9 ps at FF, inside a slice), with a tap spread of 14.6 ps at SS (project scripts 2)
   * - S7
     - Found while the decoder was written, by its unit bench. Lane 1 accepts a swap packet P for two lane-0
       streams, then a lane-1 descriptor D1, and lane 0 then accepts a fence F0 that reaches I2 before the
       stop. F0 waits for D1, D1 waits behind P in lane 1, and P waits for lane 0's I2 to empty, so the
       engine hangs.
     - serious
     - The swap no longer waits for I2 to empty. One cycle after the stop it looks at I2: a descriptor of
       either stream there refuses the swap, and one of another stream steers normally, since its context
       row is not touched. The lane does not steer in the cycle of the decoder's context write.
     - bench config (a lane-0 fence waiting for a lane-1 descriptor queued behind the swap packet, six
       offsets)
     - config bench run passes (commit 68b1dc5)

   * - C1
     - Top sign-off 2 reads 5.62% static drop on VSS at ``u_slice0`` and 5.20% on VDD at ``u_slice1`` against
       the top's 2.0%. The grid is fed over its ten full-height M9 straps a net, and most of the 39 mV falls
       in the slices' 0.12 um M5 pins between the point where the check loads a slice and the nearest stack.
     - serious
     - Bumps of both nets on 50 um grids, VSS offset by 25 um, each a 16 um pad cut from its net's M9
       straps and a pin of the top's LEF. M9 2.0 um at a 6 um pair pitch, and M8 straps over each slice at
       2.4 um that straddle its middle row (about 910 stacks a net a slice against 210).
     - ir check of top sign-off 3
     - 2.06% on VSS and 2.01% on VDD in top sign-off 3 with the slices at no power. Then M5 straps at 1.2 um
       over each table SRAM and 0.48 um M8 straps at 1.12 um over each slice: 1.92% (VDD) and 1.96% (VSS)
       with each slice at its own 37.58 mW (closure 1): closed. 1.77% (VDD) and 1.89% (VSS) with each slice at its
       own 37.54 mW (closure 2)
   * - C2
     - Idle standard-cell power is 18.5% of full load against 15% (est.). 918 of a slice's 4,603 clock pins
       and 790 of the top's sit on always-on branches and are clocked on every idle edge, most of them
       registers that change only on an event.
     - serious
     - Each such group hangs behind a gate of its own on the always-on branch, opened by its load
       condition (seven in the slice, three in the top). At synthesis 35 slice and 63 top flops stay on
       the ungated clock. Reviewed as G1 to G5.
     - bench and coverage at both levels, the review's lockstep simulations, idle power script on the
       closure layouts
     - idle 4.65% of full load (project scripts 3, est.); benches, coverage and review pass. 4.54% (2.80 of 61.57 mW) with the SPEFs of both levels at TT
       (closure 2)
   * - C3
     - The steer and band taps stand half a micron apart at the ends of equal leaves and arrive 14.6 ps
       apart at SS (project scripts 2). Each branch buffer drove its four leaves as one net, so the
       router's shared segments made the delays unequal, and a slice pin carried two BUFx24 inputs and
       21 um of wire against one BUFx24 at a top tap.
     - moderate
     - Four leaf buffers a column, each driving one two-pin leaf, and every leaf ending on a BUFx24: the top
       tap, or a buffer placed right behind the slice's clock pin (``flow/toe_slice/tree.tcl``).
     - flat timing of the closure layouts, tap spread at SS and FF
     - leaves of one column within 4.4 ps, but the columns 11 ps apart and the spread 15.4 ps at SS (project scripts 3).
       The router took the west half of the root net 28 um longer, so the leaf buffers of early taps now get
       their RVT twin after routing: 7.85 ps at SS and 7.6 ps at FF (closure 1): closed. 5.7 ps at SS and 1.7 ps at
       FF (closure 2)
   * - C4
     - Flop skew is 85.0 of 100 ps. The top's gated branches reach their registers 30 to 60 ps after the
       slice's, because the region gates are the wrapper's ICGx1, which took 116 ps at SS to drive the
       egress end's SRAM clock buffer and tree head.
     - moderate
     - The H-tree script sizes the region gates to ICGx4, and every branch, gated ones included, is then
       padded to the slice's insertion delay.
     - flat timing of the closure layouts, skew and hold by tap pair
     - every branch padded to the slice at the tree (top route 3), but always-on registers straight on a head arrive early: skew 187.2 ps at SS, port skew fails (top sign-off 3).
       With a head each for the always-on registers and the group gates: flop skew 70.0 ps at SS and
       52.4 ps at FF, port skew 12.3 ps (closure 1): closed. Flop skew 82.5 ps at SS and 50.8 ps at FF, port
       skew 25.6 ps (closure 2), higher because the slice's insertion delay fell to 309.4 ps
   * - C5
     - The outline is 212.66 x 293.76 um, 1.38:1 against the specification's 1.4:1, and the utilization
       script held the top to 54% for 55%.
     - minor
     - Channel 7 um and slice core aspect 1.173, derived in the specification. The utilization script counts
       the synthesized netlist and holds each level to its target less one grid step (0.21 points in the
       slice, 0.36 at the top), and the floorplan check holds the ratio to 1.400 within 0.005.
     - utilization script and ``make check-floorplan-toe_top`` on the closure layouts, die-area goals
     - die 211.01 x 295.38 um, 1.400:1, 62,329 um2; top 54.98%; slice 54.058% misses by 9 um2 of keep-out (project scripts 3).
       Sized on the keep-outs where the SRAMs land, the slice starts at 53.997% and the top at 54.715%, but
       the slice came out one row taller and the die is 1.406:1 (closure 1). With the slice's height solved from
       the engine's ratio, the die is 211.23 x 295.38 um, 1.398:1, 62,393 um2, the slice 11,894 um2, and the
       utilization script reads 53.977% and 54.908% (closure 2): closed
   * - C6
     - The top of top route 2 was built on the r6 slice views and merged with r7's GDS.
     - minor
     - Both levels rebuilt by make into build/r8, the ECO stages included, at 8 threads.
     - slice sign-off 3, top sign-off 3
     - slice and top rebuilt into build/r8 from 8abe0c5 and a1923a0 to 5d9fa88 (top from the tree on); the last-edit stages crashed, so not yet from one commit.
       Both levels rebuilt into build/r9 by make signoff (slice from d148089, top from 38b1fe7, same slice
       inputs) and signed off with --record: slice PASS, top OPEN on reset removal (closure 1). One make signoff
       from a clean checkout of 8e83071 into build/r10 at 8 threads: SIGNOFF PASS at both levels, every project
       script passes (closure 2): closed
   * - C7
     - CI took about 30 minutes against the 20-minute aim, most of it the top's mutant check.
     - minor
     - Timed alone, the top's check job takes 683 s (mutants 682 s, their proof model about 3.5 minutes),
       the slice's 149 s and the flow chain about 9 minutes. The top's job now gets six threads and the
       slice's two. The earlier figure came from a loaded machine.
     - CI of the landing
     - CI of the closure 1 landing (commit ``69e8219``) passed in 672 s, against the aim of 20 minutes: closed
   * - C8
     - With the synchroniser's always-on branch on a head of its own and padded to the slice's 343.6 ps, removal
       at ``u_reset_sync`` is 14.6 ps short at sign-off. The flow's hold repair leaves removal alone, and the two
       fixed buffers of the edit after the tree were sized for top route 3.
     - moderate
     - Buffers after the tree until removal had 40 ps at the fast corner, chosen from a trial whose routed removal
       came out 25 ps below its estimate. Recovery had over 400 ps to spare. The pin is now an asynchronous
       input with a crossing entry, bounded by ``set_max_delay`` and with no removal check, so the flow no longer
       adds these buffers (``flow/toe_top/reset_removal.tcl`` keeps the loop).
     - slack check of the next top sign-off, flat hold at FF
     - six buffers on placement wires (47.7 ps); at sign-off removal keeps 58.6 ps at SS, 42.4 ps at TT and
       33.4 ps at FF, and flat hold at FF passes at +7.6 ps (closure 2): closed
   * - G1
     - The top's credit gate took the steering decision in its enable. That starts at the context read
       and reaches the gate's early clock pin about 30 ps late at SS (est.).
     - moderate
     - The enable takes the registered I2 valid bits, which are high whenever a descriptor can be steered.
     - top bench and coverage, slack check of top sign-off 3
     - top bench and coverage pass; setup at the top +41.8 ps (top sign-off 3)
   * - G2
     - The slice's epoch link gate compares 24 link bits in its enable, and after the tree it had 25.0 ps
       of slack at SS, the slice's worst endpoint.
     - moderate
     - None in the RTL while it closes. The flow's routed rounds repaired it. If it fails, the gate is split
       by link, or the compare registered.
     - slack check of slice sign-off 3
     - closed by the flow; not the worst endpoint in slice sign-off 3
   * - G3
     - The port budgets and the interface said every crossing is register to register, but several port
       inputs now end on gate enables, whose clock pins stand ahead of the tree.
     - minor
     - The specification's slice port budgets and the interface now name them and what they cost.
     - slack checks of both sign-offs, tap-pair report of flat timing
     - specification and interface updated; slack checks pass at the top, the slice misses elsewhere
   * - G4
     - Header comments of four RTL files still placed gated registers on the always-on clock.
     - minor
     - Three top files reworded. ``toe_slice_rules.sv`` keeps its old line, because the slice had been
       built from that file when this was found.
     - none (reading)
     - ``toe_slice_rules.sv`` reworded after the closure 2 build had read it (comment only): closed
   * - G5
     - Without the reset term in the port gate's enable, ``stamp_count`` is not cleared, which only the
       four-state run shows. The reset term of the link gate is redundant while all slices reset together.
     - minor
     - None needed in the RTL: the terms keep reset free of unknowns. Such mutants are listed with this
       reason if they survive.
     - four-state script, mutant checks
     - top mutants 27/30, slice 29/30 (both sign-offs 3); four-state run passes on r9 (closure 1)
   * - F1
     - At the grade's power the top's drop parts (M9 from the pads, V8, M8, the stacks, the slice pins)
       scale by 950.6 / 850 = 1.118, so VSS goes from 13.24 mV to 14.8 mV (2.11%) and VDD to 2.01%,
       against the top's 2.0% (14.0 mV). The grid is already at the deck's width and spacing rules, and the
       bumps are fixed.
     - serious
     - The grade shares the 3% as 0.7% in the slice (about 0.55% expected) and 2.3% at the top, in its
       locked limits. The total stays 3%.
     - IR checks of both grade sign-offs, IR map pictures
     - slice at the grade: 0.54% of 0.7% on VSS (grade slice sign-off 1, and 0.54% again in release
       1.1 try 1); top 2.12% on VSS and 1.98% on VDD of 2.3% with the slices loaded (release 1.1 try 1, run 5); the top is not signed off (two slews): open
   * - F2
     - The 1.0 slice SDC gives the top side an absolute 700 ps, so at 1.052 ns the slice keeps 317 ps
       from pin to register instead of 441 ps. ``st_valid`` to ``stamp_count`` (about 380 to 413 ps at SS,
       est.) and the epoch link's gate enable then fail by up to about 100 ps, while the real crossings
       keep over 250 ps.
     - serious
     - The grade's slice inputs get 576 ps outside, the outputs keep 700 ps and the minimum delays stay at
       -20 ps, so the slice keeps 441 ps. The top's side of an input crossing needs about 330 ps.
     - slack and port checks of the grade's slice sign-off, tap-pair tables of flat timing
     - the grade's slice passes slack (+12.8 ps at SS) and port skew (16.6 ps) with the release bars
       (release 1.1 try 1, run 3); the epoch link's gate enable stops the repair at +24.8 ps on the global
       route; at 1.052 ns every cross-tap class keeps hold at FF (14.8 ps at worst) and setup at SS (+13.8 ps at worst) in flat timing (release 1.1 try 1); the top is not signed off: open
   * - F3
     - At 53.977% and 8,331.5 um2 of free core the slice holds 1.9 um2 more cells before the size step
       adds a site column (6.36 um2, a die of 11,900.1 um2 against 11,900). One more row per slice makes the
       engine about 62,507 um2. A synthesis at the faster clock or an RTL change exceeds that.
     - serious
     - The grade keeps 1.0's outline to the site and starts from 1.0's synthesized netlist. Its speed comes
       from Vt swap, sizing and placement. An RTL change that grows the area ends the drop-in, and the die
       goal would then stand as a listed miss.
     - floorplan check and utilization script of the grade, die goals in sign-off
     - both netlists byte for byte those of 1.0; utilization 53.977% and 54.908%, dies 11,894 and
       62,393 um2, outlines, pin edges and layers and the bumps the same as 1.0's (release 1.1 try 1).
       But 244 of the engine's 352 pins, all of them ingress and egress data and control pins, sit
       elsewhere along their edge (up to 23.4 um), because pin placement follows the grade's placement,
       so the controller's routing to the engine differs between grades: open

The reviews also worked through these cases and found them sound: the dependency and age update when an
older entry is refilled from an SRAM, rule changes mid-stream, the epoch link topology (all four epochs, no
loop, late values only conservative), the 12-edge path with the SRAMs' 218 ps read (typical view), the
six-deep staging FIFOs, the stamp span guard, the select loop on LVT with scan flops, cross-tap hold of
about 20 ps plus uncertainty, and the pin counts against the edges. The review of the clock-gate change
traced a marker and then a fence to a sleeping slice, configuration reads and writes to sleeping slices, reset
entry and exit with an access in the first cycle after it, shift and capture, the readers of every register
that now keeps stale data, and grants and returns at the credit gates, and found them sound, with lockstep
simulations of the old and new RTL of the slice, the credit block and an ingress lane (0 mismatches in
240,000, 200,000 and 100,000 cycles, each bench first shown to fail on a broken copy).
