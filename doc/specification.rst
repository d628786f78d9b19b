Kastelruth-TOE specification
============================

Kastelruth-TOE is the transaction ordering engine of one x16 port of the accelerator attach controller. It
takes 64-bit descriptors from two ingress lanes of the transaction layer, keeps each stream's descriptors in
the order that the stream's rule row asks for, and sends them out on two credited egress lanes to the
accelerator fabric. The engine is built in ASAP7 for 850 MHz (``core_clk``, 1.176 ns) at SS, 0.63 V and 100
C. It is one top level, ``toe_top``, and four copies of the hardened partition ``toe_slice``, with 169,179
cells and 24 SRAMs in all in the final netlists of release 1.0.

The ports, the descriptor, the ordering rules, the configuration packets and the behaviour in reset are
given in the Kastelruth-TOE interface, and they are not repeated here. This document explains how the engine
meets them, and derives its main sizes and margins. The sizes are those built in closure 2 and rebuilt
unchanged by release 1.0. Where a derivation was worked from the plan's sizes before the first synthesis, the
text says so and gives the built figure beside it, and where a run has measured a figure, the text names the
run in ``runs/``. Figures that rest on an estimate, or on the SRAMs' typical-only views, are marked (est.).

Engine
------

A descriptor enters on ``ig0_`` or ``ig1_``, and the lane is bit 63 of its stream. The top looks the stream
up in its lane's context table, which says which slice owns the stream, and steers the descriptor to that
slice. Each slice owns 64 streams. It keeps four class queues, and every cycle it issues the oldest
descriptor that the rules let pass everything older of its stream. The top merges the four slices' issues
onto the egress lane of each stream, stamps the stream's egress sequence number and sends it out.

Each of the two lanes carries half of the 256 streams, so the top holds four 128x64 SRAMs: a context table
per ingress lane and an egress table per egress lane. Stream 255 is reserved for configuration packets,
which the decoder takes out of lane 1.

The engine sustains two descriptors per cycle in and out when traffic spreads over the slices and no rule
blocks. Each slice issues at most one per cycle, so this needs each lane's traffic spread over the slices,
as in the workload run of the testbench.

Pipelines
---------

Every stage below is one register. The ingress side runs once per lane.

=====  ===========================================================================  ===============
stage  top, ingress                                                                 clock branch
=====  ===========================================================================  ===============
I1     input register behind a two-entry skid buffer, ``ig*_ready`` registered      always-on
I2     context row read at stream[6:0], held with the descriptor while it waits     ingress end
I3     steering into the slice's steering FIFO or its ``st_`` output register       west inner band
=====  ===========================================================================  ===============

=====  ===========================================================================  ===============
stage  top, egress                                                                  clock branch
=====  ===========================================================================  ===============
E1     merge register, one staging FIFO head a cycle, round robin                   east inner band
E2     egress row read at stream[6:0]                                               egress end
E3     egress sequence into bits 31:16, consumed credit counted, row written back   egress end
E4     output register to ``eg*_valid`` and ``eg*_data``                            egress end
=====  ===========================================================================  ===============

=====================  ==============================================================================
slice stage            content
=====================  ==============================================================================
port registers         steer, marker, credit and configuration inputs, on the always-on branch
enqueue                arrival stamp into bits 31:16, credit bit into the class bits, rule table read
window insertion       entry, its six rule bits and its row and column of the matrix written
select                 oldest ready entry into the issue register (``is_valid``, ``is_data``)
=====================  ==============================================================================

A descriptor that finds its window full goes into the SRAM part of its class queue instead and comes back
through the rule table read when the window has room.

Latency
~~~~~~~

An unblocked descriptor in an idle engine takes 12 edges from ingress pin to egress pin. The bound is 14
cycles, so two edges are left for a repeater stage on steering or merge, should placement need one.

====  ==============================================
edge  register reached
====  ==============================================
1     I1
2     I2
3     I3 (steering FIFO bypassed when empty)
4     slice input register
5     rule table read
6     window insertion
7     issue register
8     staging FIFO head (bypassed when empty)
9     E1
10    E2
11    E3
12    E4, at the egress pins
====  ==============================================

The same count holds for a fence in an idle engine, because ``st_drained`` lets it skip the slices that held
nothing older. A descriptor that finds no free credit at steering, beyond those that waiting descriptors of
its lane and class need (Credits), is held by the fabric rather than by the engine, and the bound does not
apply to it.

Steering
--------

Each slice has a four-deep steering FIFO in the top, written by both lanes and bypassed when empty. Two
lanes that pick the same slice in one cycle therefore both move on, lane 0's descriptor first, and the FIFO
drains one descriptor a cycle into the slice. Where only one of the two fits, because the FIFO has one place
left or the shared class has one free queue entry, lane 0's descriptor goes, and lane 1 takes the turn: in
the next cycle in which again only one fits, lane 1's descriptor goes and lane 0's waits. A full FIFO or
queue frees one place a cycle, so the two lanes then share the slice's one descriptor a cycle, and neither
waits without bound while the other is served.

The top keeps, per slice and class, the exact number of free entries in the slice's queue (128 after reset),
counting down at steering and up at every issue. A descriptor is steered only when its class has a free
entry and its FIFO has room, so the slice needs no ready. The slice's only stall is ``st_hold``. It counts
its live entries in blocks of 4096 stamps and raises ``st_hold`` when its next arrival stamp reaches 2^15
minus 64 past the first stamp of the oldest block that holds a live entry, up to 4,095 arrivals earlier
than the oldest live stamp alone would need. Stamps are
compared modulo 2^16, so this keeps every live stamp within half the range, and the 64 spare values more
than cover the four transfers that may still arrive during the round trip of ``st_hold``.

Credits
-------

The top counts free egress credits per lane and class. After reset it raises ``eg*_crd_ready`` once the
sweeps are done, and the fabric then returns one credit per free buffer. A descriptor takes a credit at
steering (``st_credit``) when the free credits of its lane and class are more than the descriptors of that
lane and class that wait for one (for lane 1 completions, more than those plus the decoder's answer, which
takes its credit first).

A descriptor steered without a credit waits in its slice until it is ready in every other respect. The slice
then raises ``crd_want[4*lane+class]``. Each cycle the top sends a late credit on ``crd_grant`` to every
slice that wants one of a lane and class, one per slice, as far as free credits and waiting descriptors
go, in turn from the slice after the last one served (slice 0 first after reset). Late credits are thus
served at up to one a cycle per slice and four a cycle per lane and class. When a lane 1 completion credit
comes back, a waiting late grant takes it first, then the decoder's answer, then steering. The slice gives
a late credit to its oldest entry of that lane and class that waits for one, or hands it back on
``crd_back``. The top sees a slice's want drop four edges after the grant that served its last waiting
entry, so that slice may draw up to three more credits, which come back on ``crd_back``. The top counts a
late credit off both its free credits and its waiting count at the grant, and counts one that comes back on
``crd_back`` onto both again four edges later. So at every edge the difference of the two counts is the free
credits less the waiting descriptors as they will stand once the grants in flight have been taken or handed
back. A fence takes no late credit before it is released.

Steering thus takes only a credit that no waiting descriptor needs: after it, the free credits and the grants
in flight still cover every descriptor of the lane and class that waits. Credits cannot deadlock. A late credit goes only to an
entry that is ready, which nothing younger can hold back (Matrix, wakeup and select), so it leaves and its
buffer comes back. Take the oldest entry that never leaves. Everything older leaves, so it becomes ready in
every other respect, waits for a credit and keeps its slice's want up. Every credit that a younger entry took
at steering was taken while it waited and left at least as many free credits and grants in flight as waiting
descriptors, it among them, so the entries credited at steering after it never hold every credit of its lane and class. The other
credits are free or held by ready entries, so they come back, and the late grants, in turn over the slices,
reach its slice and then its entry, the oldest waiting one there. After a shortage, steering takes credits again as soon as the fabric has returned more credits than
descriptors wait for, even while older descriptors still wait for theirs, so once the shortage is over a
descriptor that meets a free credit at steering does not wait behind the late ones. The want and grant loop
takes several cycles, so such a descriptor never enters it, and its latency stays within the bound.

Fences and epochs
-----------------

A fence must leave after every descriptor accepted before it, on either lane. Three mechanisms together give
that order.

At steering, a fence is steered alone in its cycle, and only once the other lane holds nothing in I1 to I3
that was accepted before it. Each ingress entry counts the other lane's older entries still held, and the
count drops by one at each pop of that lane, which always takes the lane's oldest entry. It puts a marker into all four steering FIFOs (``st_mark``), and carries
``st_drained``, the slices that held nothing older at that moment, taken from the top's free-entry counts.
At most eight fences are outstanding between steering and egress, and the ninth waits at I3.

In the slices, each slice records the current arrival stamp at every marker (up to eight) and counts as its
drain epoch the markers for which it holds no older entry in its input register, queues, windows or issue
register. The epoch links pass the 8-bit drain epochs between neighbours as ``{forwarded, own}``, so each
slice sees its own and its three neighbours' epochs without a loop. A fence becomes ready when every slice
outside its ``st_drained`` has reached its marker. With at most eight outstanding, the 8-bit epochs compare
without ambiguity, and an epoch that arrives a cycle or two late only holds a fence longer.

At the merge, a fence waits at the head of its staging FIFO until all eight staging FIFOs and the decoder's
response path have sent what they held when the fence entered its own FIFO. We take that snapshot at FIFO
entry, not at the head, because a snapshot at the head can count a second fence in another FIFO that is
itself waiting for the first.

For example, take a lane-1 fence of stream 144 (slice 0) while slices 0 and 1 still hold older descriptors
and slices 2 and 3 are empty. The fence is steered with slices 2 and 3 marked as drained. It becomes ready
in slice 0 once slice 0's own older entries have issued and slice 1's drain epoch has passed the fence's
marker, and it leaves the merge after the older descriptors already in the staging FIFOs.

Merge and egress
----------------

The merge has eight staging FIFOs, one per slice and lane, each six deep, and the decoder's response path on
lane 1. A slice issues to a lane only while ``is_room`` for that lane is set. The top holds it high while
the FIFO has room for every issue still in flight, which is three: one in the slice's ``is_room`` register,
one being selected and one in the issue register. The other three entries absorb the turns of the round
robin, in which each lane takes one head a cycle.

In E2 and E3 the egress table supplies the stream's 16-bit egress sequence and per-class 8-bit counts of
consumed credits. E3 stamps the sequence into bits 31:16 and writes the row back. The SRAM returns the old
word when a row is read on the edge it is written, so E2 and I2 keep the written row beside the read and use
it for back-to-back descriptors of one stream. A stream is idle when its ingress sequence equals its egress
sequence.

Configuration decoder
---------------------

The decoder takes stream-255 packets out of lane 1's I1, only while I2 is empty, so that a packet never
leaves ahead of an older descriptor. It handles one at a time, so lane 1 waits behind a packet in progress. Each context or egress table access takes one cycle from the pipeline of the
stream's lane. Rule rows are read and written through the owning slice's ``cfg_`` port, one request at a
time.

A swap needs care, because it rewrites the context rows that steering reads. The decoder stops the lane of
the two streams ahead of I2 and, one cycle later, refuses the swap if I2 holds a descriptor of either
stream. It does not wait for I2 to empty: a lane-0 fence in I2 can wait for a lane-1 descriptor that is
queued behind the swap packet itself. A descriptor of another stream in I2 steers normally, except in the
cycle of the decoder's context write. The decoder then checks that both streams are idle, exchanges the two
rule rows between the owning slices, writes only the slice field of each context row, and keeps the lane
stopped until all four rows are written. Each stream keeps its own ingress and egress
sequence numbers, so a busy stream can never look idle after a swap.

An answer takes its lane 1 completion credit before it enters the response path. A fence waits only for
answers already in that path, so an answer waiting for a credit never blocks a fence, and a fence never
blocks the credit that such an answer waits for.

Slice
-----

The slice contains five SRAMs, each behind a wrapper: four 128x64 class queues (``fakeregfile_128x64``) and
a 64x28 rule table (``fakeram7_64x28``). Every input lands in a port register on the always-on branch, and
every output leaves from a register.

Queues and windows
~~~~~~~~~~~~~~~~~~

Each class queue holds up to 128 entries. The oldest ``WINDOW_DEPTH`` of them (W, 6 in this build, accepted 6
to 10) sit in a flop window, and the rest are spilled into the SRAM part. A read register holds the oldest
spilled entry, and the next is read ahead into the SRAM output, so the window can be refilled one entry a
cycle. Throughput does not depend on W, which mainly sets the slice's size.

At most one entry enters a window per cycle, because the rule table has one port. Entries refilled from an
SRAM can be older than entries already waiting in other windows, so insertion writes both the new entry's
row and its column of the matrix. Each window entry keeps the six rule bits of its own class (its four
``pass`` bits, ``ro_pass`` and ``ido_pass``).

Two structures cover what the windows do not see. Each queue keeps a 64-bit vector of the rule rows present
in its SRAM part, set on write and cleared when the part empties. A window entry takes the row bits of the
other queues at insertion and afterwards only sees them clear, because every later spill is younger than the
entry. The slice also lists up to eight pending fences by stream and stamp.

Matrix, wakeup and select
~~~~~~~~~~~~~~~~~~~~~~~~~

The matrix spans the 4W window entries (24 at W = 6). It holds a dependency bit for every pair of entries,
set at insertion when the younger may not pass the older under its stream's rule, and an age bit for every
pair. Entry i is ready when all of these hold:

- it is valid and holds a credit,
- no valid entry holds a dependency bit against it,
- no pending fence of its stream is older,
- no queue whose SRAM part held its rule row at insertion has an oldest spilled entry older than i of a
  class that i may not pass (ID-based overrides are not applied there), where a read register that is
  reloading counts as older if the entry that last left it was,
- its lane has ``is_room``,
- for a fence, every slice outside ``st_drained`` has reached its marker.

Apart from ``is_room``, which the merge lowers only while its FIFO drains, no term can be set by a younger
arrival, so an entry that took a late credit is never held back by anything younger.

Select takes the ready entry with no older ready entry and clears its valid bit in the same cycle, so a
dependent entry issues in the cycle after its blocker. Only the valid bits close a loop through wakeup and
select. The other terms come from registers that select does not change in the same cycle.

The loop is two wide AND-OR trees with buffered fan-out between them. Its depth at SS on LVT, with scan
flops, is estimated below from the ASAP7 Liberty tables at moderate loads (est.).

=======================================  ======================  ===========
step                                     cells                   delay (ps)
=======================================  ======================  ===========
valid flop, clock to Q                   SDFHx1                  75
valid fan-out to 32 rows                 two buffer levels       80
wakeup over 32 dependency terms          AOI22, NAND4, NOR4      130
ready with the other terms               one NAND or NOR level   35
ready fan-out to 32 rows                 two buffer levels       80
select over 32 age terms                 AOI22, NAND4, NOR4      130
grant and valid update                   two levels              70
wire across the window logic (~40 um)                            60
setup                                    SDFHx1                  30
total                                                            690
=======================================  ======================  ===========

With the 5% late derate that is about 725 ps against 1,141 ps (the period less 35 ps of setup uncertainty).
At W = 10 each tree gains a level and the fan-out grows, which adds about 100 ps. The loop should therefore
close on LVT, and SLVT (capped at 25% of cells) stays a reserve for it.

Clocking
--------

``core_clk`` is the only clock. In ``shift`` it runs at 10 ns with ``scan_en`` and ``scan_mode`` high.
Uncertainty is 35 ps for setup and 8 ps for hold in both modes.

H-tree
~~~~~~

The top's H-tree starts at the root pin, mid-south, runs up the south channel on M7 to a buffer at the die
centre, and then on M6 to the centres of the slice columns. There the root net ends on four leaf buffers a
column, stacked in adjacent rows, and each leaf buffer drives one leaf: two on M7 to the clock pins of the
column's two slices (M5 pins), and two on M6 along the band to top taps. Every leaf is a two-pin net of the
same length and ends on the same cell, a BUFx24, which is the top tap's buffer and, inside each slice, the
buffer that stands right behind its clock pin. The eight leaf ends therefore see the same driver, wire and
load, whatever a region hangs below its tap. The band leaves run a detour where their tap is closer than
the slice pins.

The plan worked out the trunk from its own floorplan (163 x 228 um, band 35 um, slices 77.5 x 96.5 um),
before the first synthesis. The lengths below are therefore the plan's estimates, not the built tree's.

=======================================  ==========================  =========
segment                                  arithmetic                  length
=======================================  ==========================  =========
root to die centre (M7)                  228 / 2                     114 um
centre to column centre (M6)             163 / 2 - 77.5 / 2          42.75 um
column centre to slice pin or tap        35 / 2 + 96.5 / 2           65.75 um
root to every tap                                                    222.5 um
=======================================  ==========================  =========

At about 0.7 ps per um for the buffered M6 and M7 trunk (est.), the plan put root to tap at about 155 ps
at SS. On the built die of closure 2 (211.228 x 295.380 um, band 57.78 um) the root buffer stands at the die
centre, 295.380 / 2 = 147.69 um from the south edge, and the eight leaves came out between 69.8 and 70.2 um
in ``top route 3``, whose band and slice height are the same. Flat timing of closure 2 puts the eight leaf
ends at 145.7 to 151.4 ps at SS.

Taps, region gates and always-on branches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice clock pin splits into the core's root clock gate (behind the ``toe_clock_gate`` wrapper) and a
short always-on branch padded to the same delay. The core gate opens on the next edge when a port register
holds work, or while the core is busy, in reset or in the rule sweep, and its test enable is ``scan_en``. A
descriptor that reaches a sleeping slice is therefore captured at once, the core is clocked when the rule read
needs it, and a sleeping slice still records markers, answers configuration and forwards its neighbours'
epochs.

Only the valid bits, the room and grant inputs, the fence valid and release bits, the configuration handshake,
``st_hold`` and the gate enables are clocked on every edge of the always-on branch. The other registers there
hang behind gates of their own on the same branch, one for each group: the descriptor and stamp capture (opened
by ``st_valid`` or ``st_mark``), the epoch links (opened when a neighbour's epoch differs from the held one),
the marker records and counts, the fence records, the configuration request and answer, the credit outputs
and the span counters. Each opens in the cycle in which its group would load, and in reset where the group
has one, so a closed gate never hides a change, and a register that loads unconditionally is read only while
its valid bit is set. The rule sweep runs behind the core gate, which is open for all of it.

The four top taps serve the ingress end with its context SRAMs, the west inner band (steering), the east
inner band (merge and decoder), and the egress end with its SRAMs. Each splits in the same way into its
region's gate and an always-on branch, which holds the ingress valid and skid control, the credit handshake,
the gate enables and the reset synchroniser. Each lane's skid and I1 data sit behind a further gate on that
branch, opened by the lane's accept or a waiting skid entry. The credit counts, the captured wants and backs
and the grant state sit behind one more, opened by any credit traffic, by a steered descriptor, by the
decoder's request, or while a late grant is out. When the engine is idle every region, slice
and group gate is closed, and only the H-tree, the always-on registers, the gates' own clock pins and leakage
remain, against the 15% idle target at TT.

Below the taps, the top's trees are padded to the slice's own insertion delay, which is read from the slice
abstract.

Clock budgets
~~~~~~~~~~~~~

=================================  ==============  ============================================================
budget                             target          how it is met
=================================  ==============  ============================================================
tap spread at SS                   15 ps           equal leaf lengths and loads at all eight taps
root to any flop                   600 ps          522.7 ps at most at SS in closure 2 (plan: about 455 ps)
flop skew across the hierarchy     100 ps          15 ps at the taps leaves 85 ps for both levels' lower trees
SRAM input hold                    50 ps (views)   SRAM clock pins hang early on their trees, not on delay buffers
cross-tap hold, OCV at FF          about 20 ps     padded inside the slices through their minimum port delays
hold buffers                       under 8%        at each level, see Port budgets
=================================  ==============  ============================================================

The SRAM views ask for 50 ps of hold on every input (est., typical view), while a flop's clock to Q at FF is
about 30 ps. Were the SRAM clock balanced with the flops feeding it, each of the roughly 80 inputs of a
128x64 SRAM would need a hold buffer. We leave the SRAM clock pins early on their trees instead. That
shortens the SRAM's input paths by the same amount and lengthens its output paths, which carry the 218 ps
read (est., typical view).

The tree as built
~~~~~~~~~~~~~~~~~

``flow/toe_top/htree.tcl`` builds the H-tree before the clock tree stage, and finds every position in it from
the placed database. It puts the root buffer at the die centre and four leaf buffers (BUFx12f) at the
centre of each slice column, stacked in adjacent rows. A band leaf cannot be as long as a slice leaf inside
its own zone, so each top tap stands at the point of its zone that comes nearest. The outer taps (ingress
and egress) stand at the die's edge, so the slice clock pin is placed 22 um from the slice centre toward the
band (``flow/toe_slice/setup.tcl``), which makes the slice leaves about 70 um too.

In ``top route 2`` each column's four leaves were one net from a branch buffer, and the flat run put the
steer and band taps, half a micron apart, 14.6 ps apart at SS (149.0 and 163.6 ps). The router's shared
segments made the four loads' delays unequal, and a slice pin carried two BUFx24 inputs and 21 um of wire
where a top tap had one BUFx24. Now every leaf is a two-pin net from its own leaf buffer and ends on a
BUFx24, the top tap's buffer or the one that ``flow/toe_slice/tree.tcl`` places right behind each slice's
clock pin. In ``top route 3`` the eight leaves came out between 69.8 and 70.2 um, and the spread after the
tree was 5.7 ps (est.), the four slice pins about 5 ps after the four top taps. The tree builder runs only
on the nets below the tap heads and below every gate.

Each top tap drives its region's gate and two always-on head buffers, one for the always-on registers and
one for the gates of the always-on groups. In ``top route 3`` both hung on one head, whose padding followed
the mean of the whole branch. The registers behind the group gates dominated that mean, and the ungated port
registers on the same head came 126 ps early (``u_credit/returned_class`` at 318.5 ps against a mean of
444.5 ps), which failed the port skew of top sign-off 3. With a head each, both are padded to the slice's
insertion delay. In ``top route 4`` the worst port register stood 12.3 ps from the mean at SS, and the flop
skew across both levels was 70.0 ps at SS (``closure 1``). In ``closure 2`` the port registers stood within
25.6 ps of the mean and the flop skew was 82.5 ps at SS, because the slice's own insertion delay fell to
309.4 ps while the top's band branch spread from 287.5 to 316.6 ps around it. Always-on registers join the tap of their zone
in x, the same zones that order the scan chains, and gated registers follow their gate, so no shift path
crosses taps except through a lockup latch. After the tree, ``flow/toe_top/clock.tcl`` pads every branch,
gated or always-on, with BUFx4 cells until its mean arrival matches the slice's insertion delay, which the
slice flow writes beside its views (``toe_slice_clock.tcl``). In ``top route 2`` the gated branches reached
their registers 30 to 60 ps after the slice's, because the region gates were the wrapper's ICGx1, which
took 116 ps at SS to drive the egress end's SRAM clock buffer and tree head. The H-tree script now sizes
them to ICGx4, and in ``top route 3`` every branch came to within 12 ps of the slice's 315.7 ps after
padding (est.). A tap whose zone has no always-on register keeps its head buffer, so that all taps drive
the same load, and its empty net gets no tree.

The leaves are alike by construction, but the router takes its own way for the root net's two halves. In
``top route 3`` the west half climbed 14 um off the band's centre row to pass a crowded stretch of M6 and
came back, 28 um longer than the east half, so its wire delay at SS was 23 ps against 13 ps. Each column's
four taps then agreed within 4.4 ps, but the columns stood 11 ps apart and the spread was 15.4 ps at SS.
After routing, ``flow/toe_top/eco.tcl`` therefore extracts the wires, reads each tap's arrival, and gives
the leaf buffers of the early taps their RVT twin, which has the same layout and about 11 ps more delay at
SS, so no wire changes. It tries all 256 choices and keeps the one with the least spread. On the routed
database of ``top route 3`` this took the spread at the taps from 16.7 to 5.8 ps (slow corner, late
arrivals, the four east leaf buffers swapped). In ``top route 4`` it went from 14.3 to 8.5 ps, and flat timing
read 7.85 ps at SS and 7.6 ps at FF (``closure 1``). In ``closure 2`` it went from 7.3 to 6.0 ps, and flat
timing read 5.7 ps at SS and 1.7 ps at FF.

The SRAM clock pins of both levels are taken off their nets before the tree is built, so that the tree
builder does not balance them on a macro tree of their own, and are hung back on a buffer of their own
(BUFx12 in the slice, one level below the gate; BUFx12f at the top, at the gate's output). That clocks each
SRAM ahead of the registers that write it and covers the 50 ps of input hold of its view.

Paths that launch and capture on different taps (every top-to-slice port and the epoch links) see OCV on the
tree below the last shared buffer. That unshared part is about 200 ps at FF (est.), so the 5% early and late
derates give about 0.05 x 200 + 0.05 x 200 = 20 ps of hold pessimism, on top of the 8 ps of hold
uncertainty.

Reset and sweeps
----------------

``core_rst_n`` is synchronised by the two flops of ``toe_reset_sync`` on the top's always-on branch, and
only those two flops see the pin. Every other flop, the slices included, is reset synchronously from their
output, so every flop but the two can be scanned. In ``scan_mode`` the reset comes from the pin. Sign-off
takes the pin as an asynchronous input, with a reset crossing through the synchroniser and, in shift, a
test-mode crossing to every flop. The SDCs bound it to the synchroniser within 55% of the period and give it
no removal check, because the second stage settles a release that the first one catches late. The
synchronised reset reaches each slice on its ``core_rst_n`` port and is timed there like any other slice
input.

Reset drops every descriptor in flight, clears the credit counts, and lowers ``ig*_ready`` and
``eg*_crd_ready``. Once it is released, the top clears its four tables (128 cycles, with each context row
set to slice s[1:0]) and each slice sets its 64 rule rows to strict, raising ``cfg_ready`` when done. Both
ready outputs rise only when every sweep is done. The gates stay open during reset and the sweeps.

Scan
----

The engine has full scan and clock gating throughout. Each slice has 8 chains and the top 6, stitched by the
flow after global placement and ordered by tap, so that few shift paths cross between taps. Scan ports are
declared in the RTL.

=============  =========================  ==============================
chains         engine ``scan_in/out``     slice ``scan_in/out``
=============  =========================  ==============================
top            5:0                        (none)
``u_slice0``   13:6                       7:0
``u_slice1``   21:14                      7:0
``u_slice2``   29:22                      7:0
``u_slice3``   37:30                      7:0
=============  =========================  ==============================

The flow cuts the ordered flops of a level into chains of equal length, to within one flop. In the scan
shift simulation of repairs 4 a slice has 4,602 scan flops, 575 or 576 a chain, and the top with its
slices 24,051. The top's own six chains therefore hold 24,051 - 4 x 4,602 = 5,643 flops, 940 or 941 a
chain, and the longest chain sets the load at 941 shifts, about 9.4 us at 100 MHz.

Floorplan
---------

The four slices sit in a 2x2 grid, and the top's logic and SRAMs sit in the central cross. The cross is a
horizontal band between the slice rows and a plain 7 um channel between the slice columns. Ingress is on the
west edge with the context SRAMs, and egress on the east edge with the egress SRAMs. As built in repairs 2,
the engine's die is 210.688 x 296.190 um (62,404 um2, 1.406:1), each slice is 100.764 x 117.450 um
(11,835 um2) and the band is 59.13 um tall. Release 1.0 (closure 2) was 211.228 x 295.380 um with slices of
101.034 x 117.720 um, from a slice netlist with more cell area.

::

    +------------------+--+------------------+
    |  u_slice0 (R0)   |ch|  u_slice1 (MY)   |
    +------------------+--+------------------+
    | ctx  ingress  steer  merge  egress  egr |  band, 57.78 um
    +------------------+--+------------------+
    |  u_slice2 (MX)   |ch|  u_slice3 (R180) |
    +------------------+--+------------------+
      ig* west       core_clk mid-south    eg* east

Before the first synthesis the plan estimated 27,000 cells in a slice and 13,000 at the top (about 4,800
scan flops at each level), which gave slices of 77.5 x 96.5 um, a 35 um band and a die of 163 x 228 um.
The synthesized netlists of release 1.0 hold 20% more cells in a slice and about 2.6 times as many at the
top, so the sizes below are derived from them. Sign-off holds the slice's die to 11,900 um2 and the
engine's to 62,500 um2.

Cell area
~~~~~~~~~

The size steps (``flow/toe_slice/size.tcl`` and ``flow/toe_top/size.tcl``) count the synthesized cells, with
each flop at the area of the scan flop that replaces it. SRAMs and tap cells are left out, and the top counts
only its own logic. The cell counts are those of release 1.0 and the areas those of closure 2, which has the
same netlists.

=====  ==================  ===========  ======================  ================
level  cells at synthesis  cell area    starting utilization    free area needed
=====  ==================  ===========  ======================  ================
slice  32,452              4,497.1 um2  54%                     8,327.9 um2
top    34,398              4,814.8 um2  55%                     8,754.2 um2
=====  ==================  ===========  ======================  ================

The SRAMs are 8.36 x 33.6 um (280.9 um2) for a 128x64 and 14.63 x 6.0 um (87.8 um2) for the 64x28.

Slice size
~~~~~~~~~~

The slice's core holds its free area and the keep-outs of its five SRAMs where they land (3,094.5 um2 in
closure 2), so it needs A = 8,327.9 + 3,094.5 = 11,422.4 um2. The keep-outs depend on the core's shape, so
the size step repeats the solution below until they settle.

The shape follows from the engine's ratio. With the slice core w x h, 1.08 um core margins at both levels,
the channel c and the band b, the engine's die is 2w + c + 6.48 um wide and 2h + b + 6.48 um tall.
Setting the die's height to 1.4 times its width, with h = A / w, gives

    2.8 w^2 + (1.4 c + 2.4 x 1.08 - b) w - 2A = 0

The slice's settings hold c = 7 um and b = 58.05 um, the band that the top's size step gave in closure 1.
Then 2.8 w^2 - 45.66 w - 22,844.8 = 0, so w = 98.85 um and h = 115.56 um. The size step takes the nearest
whole row for the height (428 rows, 115.560 um) and the smallest width in whole sites that then holds A
(1,831 sites, 98.874 um). In closure 2 this gave a core of 98.874 x 115.560 um (11,425.9 um2) and a die of
101.034 x 117.720 um, and the slice started at 53.977% by the utilization script. The repaired RTL of repairs
1 has 4,466.5 um2 of slice cells, which gave 427 rows and 1,826 sites, a core of 98.604 x 115.290 um and a
die of 100.764 x 117.450 um. In closure 1 the height
was instead the nearest row to a fixed aspect of 1.173. The slice came out one row taller than the
equation gives (115.83 um), the band took a row more as well, and the die read 1.406:1.

Inside a slice in R0 the four queue SRAMs stand upright along the north edge, in two mirrored pairs whose
pins face a shared channel that leads south to the window logic. The rule table sits by the enqueue logic near
the south edge, which carries the steer, issue, credit, configuration and vertical epoch ports, with the data
ports toward the inner corner. The east edge carries the horizontal epoch link. The other slices are mirrored
(MY, MX) or turned (R180) so that their port edges face the band and the channel.

Three details of the queue SRAMs came from the first routes (``slice route 1`` and ``slice route 2``):

- Each channel takes about 300 SRAM pins, which leave it on M3 and M5 only. At 8 um it overflowed in global
  routing, so the keep-out beside the queue SRAMs is 8 um and the channel 16 um, still without rows.
- The SRAMs are flipped upside down (R180 and MX), which puts their clock pins (25 fF each) at the mouth of
  the channel, next to the buffer that clocks them. At the far end of the channel the 32 um wire alone cost
  47 ps at FF.
- Every macro is moved by less than a track pitch so that its M4 pins (and a slice's M5 pins) are centred on
  the routing tracks, and the slice's clock pin is placed on an M5 track. Pins 6 to 24 nm off their tracks
  stopped the detailed router (DRT-0255). A queue SRAM at the north edge can only move inward, which
  widens its keep-out inside the core, so ``flow/toe_slice/size.tcl`` counts each keep-out where the macro
  lands after this move. Slice r8 was sized on the unmoved plan and started at 54.058%, 9 um2 of free area
  short. Sized the new way, the slice of ``slice route 5`` started at 53.997%.

Band and die
~~~~~~~~~~~~

The die is two slices and the channel wide, inside the top's core margins, so in closure 2 it is
2 x 101.034 + 7 + 2 x 1.08 = 211.228 um.

The channel is 7 um, narrower than the two 4 um keep-outs of the slices on either side, so it holds no
rows. At 8 um it would hold none either, but the same slice area and band would then give a 1.4:1 die of about
62,640 um2, over the engine's limit.

ASAP7, like any FinFET process, allows no SRAM turned by 90 degrees, so the band must hold an upright
33.6 um SRAM with a row above and below, at least 34.29 um. The two context SRAMs stand side by side at the
west end and the two egress SRAMs at the east end. The top's size step grows the band a row at a time until
its free area holds the top's cells at 55% (8,754.2 um2). In closure 2 that took 214 rows, a band of
57.78 um with 8,783.1 um2 free, so the top's cell area, not the SRAM height, sets the band. The die is then
2 x 117.720 + 57.78 + 2 x 1.08 = 295.380 um tall, 62,393 um2 at 1.398:1, and the top started at 54.908% by
the utilization script. In repairs 2 the band took 219 rows (59.13 um, 9,030.0 um2 free by the utilization
script), and the die is 2 x 100.764 + 7 + 2 x 1.08 = 210.688 um wide and 2 x 117.450 + 59.13 + 2 x 1.08 =
296.190 um tall.

The band is one row shorter than the 58.05 um that the slice's shape assumed. We put this down to the
slices of closure 2, which are wider than those of closure 1 and so lengthen the band's rows, though no run
has checked it. The ratio moves from 1.400 to 1.398.

Snapping sets how close the die and the utilization land. The slice height is a whole row (0.27 um) and its
width a whole site (0.054 um) that holds the area, and the band grows a row at a time. The die height can
then move by up to 3 x 0.27 = 0.81 um and its width by 2 x 0.054 um, which moves the ratio by at most
(0.81 + 1.4 x 0.108) / 211 = 0.0046. The floorplan check holds the ratio to 1.400 within 0.005. The free
area overshoots its target by at most a site of width times the core height plus a row of height times its
width in the slice (33 um2, 0.21 points at 54%), and by one row of the band at the top (57 um2, 0.36 points
at 55%). The utilization script therefore holds each level between its target less that step and the
target, counting the synthesized cells that sized the core, since the floorplan's own timing repair changes
the area by a few tenths of a percent afterwards.

Pins and layers
~~~~~~~~~~~~~~~

Slices route on M1 to M5, supply included. Their pins are on M5 on the north and south edges and on M4 on
the east and west edges, and the clock pin is on M5, 22 um from the slice centre toward the band. The top routes signals on M1 to M7,
its H-tree trunks run on M6 and M7 over the slices, and M8 and M9 carry power. The ingress pins (132) sit on
M4 on the west edge within the band's 57.78 um, the egress pins (138) on the east edge. At four M4 tracks
(0.192 um) per pin they take about 26 um each. ``core_clk``, ``core_rst_n`` and the scan ports sit at the
south end of the channel.

Port budgets
------------

Sign-off counts every port budget from the mean clock arrival at the registers behind the port
(``at_mean_arrival`` in the SDCs), so the insertion delay (see Clock budgets) is not part of any port
budget.
Only the spread of the port registers about that mean, and OCV, fall on the port paths.

Top ports
~~~~~~~~~

The ingress input delay is 45% of the period and the egress output delay 50%. ``core_rst_n`` has no input
delay (Reset and sweeps).

=========  ============================  ===================================================
ports      outside the engine            inside, less 35 ps setup uncertainty
=========  ============================  ===================================================
ingress    0.45 x 1,176 = 529 ps         1,176 - 529 - 35 = 612 ps from pin to register
egress     0.50 x 1,176 = 588 ps         1,176 - 588 - 35 = 553 ps from register to pin
=========  ============================  ===================================================

The input registers (I1 and the skid buffer on the west edge, the credit return capture on the east edge)
and the egress output registers sit next to their pins, so both paths are a few gates and a short wire. The
minimum delays are zero, so hold at the ingress needs only the spread of those registers about their mean
and the 8 ps of uncertainty.

Slice ports
~~~~~~~~~~~

Every slice port is registered on both sides, so each crossing is one register in the top or a neighbour
slice, a band wire, and one register in the slice. The slice SDCs give every data port the same budget:

=========  ==========  ==========
delay      inputs      outputs
=========  ==========  ==========
maximum    700 ps      700 ps
minimum    -20 ps      -20 ps
=========  ==========  ==========

For setup, the outside part of 700 ps covers the top register and the wire to the slice pin. The slice keeps
1,176 - 700 - 35 = 441 ps from pin to register, or from register to pin. At SS (est.):

=======================================================  ===========
outside path, top register to slice pin                  delay (ps)
=======================================================  ===========
tap spread                                               15
OCV on the unshared tree, about 5% of 400 ps each side   40
clock to Q (SDFHx1)                                      75
longest band wire, about 100 um at about 2 ps per um     200
total, against 700                                       330
=======================================================  ===========

The longest route is about 100 um, for example from the east end of the band to the inner-corner pins of a
west slice. The table and that length were the plan's estimates for its 163 um wide die. On the die of
closure 2 the same route spans 210.148 - 102.114 = 108.03 um in x, from the band's east core edge to the
inner edge of a west slice, and flat timing leaves the worst top-to-slice crossing 380.9 ps of setup slack
at SS (Timing across the taps).

Inside the slice a port needs an input buffer, a short wire and setup, about 70 ps, or clock to Q and an
output buffer, about 115 ps, against 441 ps. We give the outside the larger share because the long
routes, the tap spread and the OCV all fall there. An epoch link, slice to slice, uses both slice shares,
about 115 + 70 ps, plus the link wire across the 7 um channel or the 57.78 um band of closure 2, well
within the period.

A few port inputs end on a clock gate's enable rather than on a register: ``st_valid``, ``st_mark``,
``cfg_valid``, ``eph_in`` and ``epv_in[7:0]`` in the slice, ``ig*_valid`` at the top, and the 64 bits of
``crd_want`` and ``crd_back`` into the top's credit gate. A gate's clock pin stands ahead of the tree below
it, about 100 to 200 ps before the mean register arrival that the budget counts from, and the gate wants
about 55 ps of enable setup, so these paths have about 150 to 250 ps less than a register input. After the
tree of the first rebuild (est.), the slice's port gate had 65.6 ps and its epoch link gate 25.0 ps of slack
at SS, the link gate's 24-bit compare being the slice's worst endpoint. The top's credit gate takes its
steering term from the registered I2 valid bits, because the steering decision itself comes from the
context read and would miss the early gate.

For hold, the minimum of -20 ps covers the cross-tap OCV at FF (about 20 ps, see Clock budgets) with no
credit taken for the top register's clock to Q or the wire. The 8 ps of hold uncertainty is set on the clock
in the SDC, so it is not repeated in the minimum. The slice meets this on its own, with hold buffers on the
pin-to-register side of each input, so the hold margin of every port bit is padded inside the slices.
Outputs mostly need nothing, because clock to Q at FF (about 30 ps) already covers 20 + 8 ps. With about 134
input bits per slice and one or two HB1xp67 each, that is under 1% of the slice's cell area (est.), and the
top keeps its hold buffers for its own tap-to-tap paths and scan.

What the slice budgets cannot see is the mean offset between a top port register and the slice's registers:
the tap spread and any mismatch between the top's padded trees and the slice's insertion. That shows in the
flat timing of the first placed top with a built tree, and any hold it leaves is padded on the top's side of
the port wire and counted in the top's hold-buffer share.

Power grid and IR drop
----------------------

The slice grid has M1 and M2 rails and M5 straps, with its supply pins on M5. The top has an M8 and M9 mesh
over the whole die, fed at bumps, and via stacks down to the slices' M5 pins and to the band's own rails and
straps.

The static IR limit of 3% is shared between the levels, since a cell in a slice sees the top's drop to its
M5 pin plus the slice's own drop. The slice gets 1.0% and the top 2.0%, which is 7 mV and 14 mV at the
typical corner's 0.7 V. The top takes the larger share because its mesh carries the whole engine's current
from the bumps down through M5, while a slice spreads its own current over a short grid fed at many M5 pins.

Bumps
~~~~~

Each net's bumps lie on a 50 um square grid, which is a package assumption. The VSS grid is offset from the
VDD grid by 25 um in x and in y, so every VSS bump sits in the middle of four VDD bumps. The array is placed
from the die area and centred on it, with every pad inside the die. On the 211 x 296 um die that gives 24
bumps a net, as it does on the earlier 213 x 294 um die. A pad is taken as a 16 um square. Each bump is a
pin of the top's LEF on M9, made of its own net's M9 straps that lie wholly under the pad, cut to the pad's
height, so that no pin shape is wider than a strap. A pad covers two or three straps of its net. Sign-off feeds the grid at exactly these
pins, and the full M9 straps are no longer pins.

Mesh and stacks
~~~~~~~~~~~~~~~

Pitches are those of one VDD and VSS pair. Every layer alternates the two nets.

=============  =========================================  ==========  ============  ==========
layer          place                                      width, um   spacing, um   pitch, um
=============  =========================================  ==========  ============  ==========
M9             whole die, vertical                        2.0         1.0           6.0
M8             band and channels, horizontal              0.576       0.624         5.4
M8             each slice, horizontal                     0.48        0.08          1.12
M5             band, vertical                             0.12        0.072         5.4
M5             each table SRAM, vertical                  0.12        0.072         1.2
M1, M2         band rails                                 0.018                     0.54
=============  =========================================  ==========  ============  ==========

M9 is 2.0 um wide because that is the deck's widest M9 shape, and a wide M9 strap needs 1.0 um to the next
one. M8 is held at 0.576 um because a stack from M5 to M8 leaves an M6 pad as tall as the M8 strap is wide,
and the deck allows no M6 shape over 0.64 um across. Over the slices the straps are 0.48 um wide, because a
strap under 0.5 um needs only 0.04 um to the next one where a wider one needs 0.5 um. At 0.08 um apart they
cover 86% of the slice in M8, against 48% with 0.576 um straps at 2.4 um. The cuts of V5 to V8 use wider
pitches than pdngen's own, for the deck's via spacing rules.

A stack stands wherever an M8 strap crosses one of its net's slice pins. A slice has 19 pins a net and 105
straps a net over it, so it gets about 2,000 stacks a net (910 with the 2.4 um pitch). The M6 and M7 pads of
the stacks are 0.12 um wide and sit only on the slices' pin columns. M7 between the columns stays free for
the H-tree trunks, and the trunks' M6 runs in the band, which has no slice straps. Note that no M6 track
crosses a slice any more without meeting a pad (37% did with the 2.4 um pitch), so M6 over a slice serves
only between its pin columns.

The slice straps are dense and centred because of the way sign-off loads a hardened block. Each slice
counts with the power of its own sign-off run whenever that run passes, which is 37.56 mW in ``slice
sign-off 3``, or 53.7 mA a net. The drop analysis joins the midpoints of the slice's supply pins into one
node and draws that whole current there, so each pin carries about 2.9 mA into its midpoint. The pin is
0.12 um wide M5, about 3.9 ohm a micron, and a stack with six rows of cuts is about 4.7 ohm. Nearly all of
the current therefore enters a pin within 2 um of its midpoint. The pairs straddle the middle row in every
orientation of the slice, with a stack of each net 0.28 um from the midpoint, and at the 1.12 um pitch the
next stacks of a net are 0.84 and 1.4 um away. A pin and its stacks then come to about 2.3 ohm, against
3.3 ohm with 0.576 um straps at 2.4 um. Narrower straps at a finer pitch gain nothing more, because each
stack then gets fewer rows of cuts.

Table SRAMs
~~~~~~~~~~~

The four 128x64 table SRAMs in the band have their supply on M4, as 44 rails a net across the 8.36 um width,
0.096 um tall at a 0.768 um pitch. Each draws about 6.1 mW (its table power plus 1.4 mW, est.), or 8.7 mA a
net. On the band's 5.4 um pitch only one or two M5 straps of a net cross an SRAM. At ``u_egress0`` a single
VDD strap met all 44 rails and went up to M8 through the six stacks where the band's VDD M8 straps cross it,
so each stack carried about 1.25 mA. A stack (V5, M6, V6, M7 and V7) is about 4.2 ohm, which put 5.2 mV into
the stacks alone, more than any other level of the path.

Each table SRAM therefore has its own M5 straps, 0.12 um wide with 0.072 um between the nets as in the band,
at a 1.2 um pitch. That gives seven straps a net across the SRAM, each stacked to every band M8 strap of its
net that it crosses, so a net has about 42 stacks and 308 M4 to M5 crossings in place of 6 and 44. The stack
part then falls roughly as 5.2 mV / 7, and the V4 part likewise. The straps start 0.36 um inside the SRAM's
outline and end at its rails, so they stay clear of the pin edge. Their stacks use the same cut pitch as the
band's and lie on the band's M8 rows, where the band's own stacks already close the M6 tracks. The H-tree
trunk that crosses ``u_egress1`` on M6 in ``top route 3`` lies 0.78 um from the nearest M8 row, so it meets
none of them.

We chose the pitch from the analysis below. At 2.4 um (four straps a net) the SRAM pins were still the worst
point of each net, at 8.5 mV (VDD) and 9.0 mV (VSS). At 1.2 um they drop 7.3 mV and 7.8 mV, below the
standard cells beside them, so a denser pitch would not move the worst point. The band M8 that feeds the
SRAMs from the bumps is left at 5.4 um, because more M8 rows in the band would close M6 tracks along the
trunk.

Expected drop
~~~~~~~~~~~~~

The figures below are estimates, which rest on the abstract of the slice and on typical-only SRAM models. We
removed the supply and signal wires from the routed top of ``top route 3``, rebuilt the grid from the grid
script with pdngen and the bumps as the floorplan stage does, and solved it with OpenROAD's
analyze_power_grid. Sheet and cut resistances are the kit's values as sign-off takes them, each instance's
power is taken from the power report of ``top sign-off 3`` (each 128x64 SRAM at its table power plus 1.4 mW),
and the sources are the bump pins. The same setup on the grid with band straps alone (before) gave 14.1 mV
(VDD) and 14.4 mV (VSS), exactly what ``top sign-off 3`` read. The split gives, at each level, the mean drop
at its cuts inside the worst SRAM's outline, weighted by their current. The M9 part is read at the V8 cuts
within 30 um of the SRAM.

====================================  ============  ============  ============  ============
level, mV                             VDD before    VDD after     VSS before    VSS after
====================================  ============  ============  ============  ============
M9, from the pads                     2.53          2.52          2.97          2.88
V8                                    0.09          0.09          0.08          0.08
M8, to the stacks over the SRAM       3.16          2.70          3.53          2.83
stacks (V7, M7, V6, M6, V5)           5.24          0.93          5.17          0.92
M5 over the SRAM                      0.98          0.25          0.83          0.24
V4 onto the SRAM rails                1.36          0.20          1.43          0.20
M4 rails to the worst pin             0.73          0.60          0.41          0.63
worst SRAM pin                        14.09         7.30          14.42         7.78
worst point of the net                14.09         7.58          14.42         8.23
share of 0.7 V                        2.01%         1.08%         2.06%         1.18%
====================================  ============  ============  ============  ============

With band straps alone the worst points were the SRAMs ``u_egress0`` (VDD) and ``u_ingress0`` (VSS), whose
centres lie about 19 um to the side of the nearest bump of that net. With their own straps the worst points
are standard cells beside the same SRAMs, nearer the die edge, and about 5.3 to 5.8 mV of the drop is the M9
and M8 path from the bumps, which the bump positions set. With the slices' own 0.48% the engine is at about
1.7% against 3%.

The power report of ``top sign-off 3`` gave the slices no power, because the slice run had failed, so its
figures and those above hold the top's own cells and SRAMs only. Once the slice run passes, sign-off loads
each slice with its own run's power, and the slices then set the worst point of both nets. We solved that
case in the same way, with each slice at 37.56 mW (37.5 mW before the change). The split is read at the
slice with the worst joined supply node. The M9 part is the mean drop at the M9 end of the V8 cuts inside the
slice's outline that carry current down, and the other parts are the mean drops at the ends of the V8, V7
and V5 cuts inside the outline, weighted by their current. The slice pin part runs from the V5 cuts to the
joined node.

====================================  ============  ============  ============  ============
level, mV, slices loaded              VDD before    VDD after     VSS before    VSS after
====================================  ============  ============  ============  ============
M9, from the pads                     3.79          3.02          4.10          3.37
V8                                    0.09          0.08          0.07          0.07
M8, to the stacks                     3.24          2.80          3.18          3.03
stacks (V7, M7, V6, M6, V5)           3.29          2.27          3.11          2.17
slice pins, M5 to the joined node     6.51          4.41          7.38          4.61
worst point of the net                16.91         12.59         17.84         13.24
share of 0.7 V                        2.42%         1.80%         2.55%         1.89%
====================================  ============  ============  ============  ============

Before, the slice straps were 0.576 um pairs at 2.4 um, and after they are 0.48 um pairs at 1.12 um. The
worst points are the joined nodes of ``u_slice1`` (VDD) and ``u_slice2`` (VSS) both times. Each lies midway
between two bump rows of its net, 25 um from each. With the slices at 0 W the new grid gives 7.07 mV (VDD)
and 7.67 mV (VSS), against 7.58 mV and 8.23 mV before. With the slices loaded the top stays under its
2.0% share, and with the slices' own 0.48% the engine is at about 2.4% against 3%.

What remains is set by rules we cannot move. The pins and stacks take about 6.6 mV, which the check's single
load node, the 0.12 um pin and the cut pitch fix. M9 is already at the deck's widest shape and closest
spacing, and the bumps' positions and pitch are a package assumption, so the M9 and M8 path from the bumps
keeps about 6 mV. The slices' part of the drop scales with their power, so a slice run that reports more
than 37.56 mW will raise these figures nearly in proportion.

check_power_grid finds both nets of the new grid connected, and it fails as it should on a copy with the V5
cuts over ``u_slice1`` removed. DRC and routing have not been run on the new slice straps yet.

SRAM power for IR is 1.4 mW for a 128x64 and 0.5 mW for the 64x28 at 850 MHz (est.), so a slice's SRAMs draw
4 x 1.4 + 0.5 = 6.1 mW and the top's 5.6 mW, about 30 mW for the engine. Standard-cell power comes from the
workload run.

LVT is the default threshold. Release 1.0 uses no SLVT cell, and the 950 MHz grade uses SLVT only on paths that fail (The 950 MHz grade).

Verification
------------

A reference model of the ordering rules comes before the RTL. Two Murphi models check the ordering protocol,
run by ``make model``: one of the messages between the top and two slices (two streams, two fences, a
configuration packet and one credit with late grants), and one of the slice pipeline cycle by cycle (window
of two, spill with its row vector, pending fences, select, credit at steering and late grants). Both pass,
and each of four broken variants fails as it should (Kastelruth-TOE protocol models).

The testbench is written from the Kastelruth-TOE interface by someone other than the RTL's author. Its runs
are listed below. The workload run gives the throughput figures and the activity for power.

=========  ==========================================================================================
run        content
=========  ==========================================================================================
workload   each lane's streams spread evenly over the slices, no rule blocks, prompt credits
random     uniformly random slices, throughput printed for information only
rules      rows written and read back, ro and ido overrides with scarce credits, rows rewritten in traffic
fences     idle slices, a backlog on the other lane, more than eight fences, two fences back to back,
           a fence deep in a spilled queue, random fences in mixed traffic, fences beside lane 1 packets
           (a descriptor held in I2, a ninth fence at I3, an idle engine, random trials)
config     every slice asleep, reads and writes, bad packets, swaps with and without racing traffic,
           refused swaps
credits    one, two and four buffers per class, an answer and a fence sharing one lane 1 credit, a late
           credit taken as its row spills, throughput after a credit stall and after a late-credit backlog,
           both lanes into one slice at a full steering FIFO and at a full queue, with rule reads mixed in
chain      one busy slice issuing every cycle, a chain of twelve dependent entries behind a fence
latency    first descriptor to each sleeping slice, fences and single free credits in an idle engine, no
           credit at steering that an older waiting descriptor needs (late grants arriving), every
           descriptor within the bound after a short credit stall at one every 2 to 5 cycles
reset      reset in mid-traffic and during a swap, fewer buffers after reset, first access after reset,
           readies at exactly edge 133, late credits in turn from slice 0 after reset, resets 0 to 15
           cycles into late grants that a slice hands back, then no descriptor leaves before a credit
idle       clock running with no traffic, for idle power
=========  ==========================================================================================

The design review table in the Kastelruth-TOE design review maps every review finding to one of these
runs or to a flow run. Every run passes at both levels in the sign-off's bench check.

Mutants
~~~~~~~

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic at each level.
In the record runs of ``repairs 2`` the slice benches catch 29 of 30 and 20 of 20, and the top bench 29 of 30
and 19 of 20. We went through each survivor of that draw and of the earlier ones.

==========  =========================================================  ===============================================
mutant      change                                                     answer
==========  =========================================================  ===============================================
slice 5     ``!rst_n`` stuck at 0 in ``port_busy`` of the rule table   equivalent, see below
slice 106   the reload term of readiness stuck at 0 in slot 17         caught: the windows run's five-cycle reload gap
top 8       late-grant pointer resets to slice 2, not slice 0          caught: the reset run's late-credit turn after reset
top 12      first synchroniser flop stuck at 1                         caught: readies checked at exactly edge 133
top 17      ``!rst_n`` stuck at 0 in the band gate's enable            equivalent, see below
top 21      a spilled-row bit taken for the wrong class at insertion   caught: the cases run's spill at insertion
top 96      a merge slot's answer count never counts down              caught: the cases run's answer after a fence
top 104     a spill write taken as a bypass as the register reloads    caught: the cases run's spill at reload
top 105     ``!rst_n`` stuck at 0 in the ingress gate's enable         equivalent, see below
==========  =========================================================  ===============================================

The slice's ``port_busy`` holds off the direct path and the refills. Without its reset term it is low only in
a reset cycle before the rule sweep has started, which is the first edge of a reset. At that edge a direct
arrival or a refill may then go ahead, but every register that it sets is cleared at the same edge (the
staging valid bit, the queue pointers, counts and valid bits, the refill pointer), the rule SRAM is not
enabled in reset, and the data it writes into a queue SRAM or a data register is never read, because every
read after reset is behind a pointer or a valid bit that reset cleared. No output differs in any cycle.

The top's region gates stay open in reset so that the synchronous resets reach their registers. Without the
reset term, the ingress gate still opens at the second reset edge, because the table sweep's row count is
cleared at the first and ``clear_active`` then holds the gate open. The band gate opens at the second edge
as well, because its tail count is set at the first. The synchroniser holds the reset for at least two edges
(``scan_mode`` is low in function), so every register of the two regions is reset before the release. At the
first edge the region is idle, since its work signal is low, so its valid bits are already clear and its
outputs are the same. Neither argument was run through a proof tool; the sign-off's own proof left both
undecided.

Each caught mutant was a survivor of some draw until the test named in the table was added. Mutant 12 fails
with "ready 1111 at edge 132 after reset, expected low until edge 133", mutant 8 with "lane 1 class 1 late
credit 0: slice 0 still waits", slice 106 with a stream-order failure ("left before older"), top 21 with
"spill at insertion ... still waiting behind class 0", and tops 96 and 104 with traffic that does not drain.

Timing across the taps
----------------------

Every path that launches on one tap and captures on another sees the tree below their common point twice,
once late and once early, so the 5% derates cost it setup and hold that a path on one tap does not pay.
Flat timing therefore reports each launch and capture tap pair, over the four top taps and the four slice
pins, with its path count, worst setup and hold slack, the late clock delay on each unshared side, what OCV
costs there (late minus early arrival over both sides) and which side holds the hold buffers of its worst
hold paths. The table gives the worst pair of each class on the layouts of ``closure 2``, and the per-pair
tables are in ``tap pairs 2``.

==========================  ========  =======  =======  =======  ================
class                       setup SS  hold FF  OCV SS   OCV FF   hold buffers,
                                                                 top / slice (FF)
==========================  ========  =======  =======  =======  ================
region gate enable          145.6     124.9    83.5     51.9     0 / 0
slice root gate enable      267.5     102.0    95.2     59.9     0 / 18
slice to slice over eph\_   664.0     69.9     111.6    68.0     0 / 356
slice to slice over epv\_   634.5     146.4    111.1    67.4     0 / 124
slice to top                152.3     15.5     114.8    73.3     6 / 0
top tap to top tap          39.1      7.6      103.9    66.7     269 / 0
top to slice                380.9     43.3     106.9    67.3     0 / 1,632
==========================  ========  =======  =======  =======  ================

Figures are in ps. Paths inside one slice or one top tap are listed by flat timing as well (13.5 ps setup at
SS and 8.2 ps hold at FF at worst) but share their whole tree below the tap. The hold buffers of the
cross-tap paths sit on the capture side in every class: the slices' flows fix the top-to-slice and epoch
paths at their input registers, and the top fixes the slice-to-top and top-to-top paths.

The 950 MHz grade
-----------------

The 950 MHz grade runs ``core_clk`` at 1.052 ns (950.6 MHz) at SS and keeps every other target, the RTL,
the netlists and the testbench of release 1.0. Its figures here were measured at commit ``dcddbcc``, before
the RTL repairs of repairs 1, which the grade has not been built on. It is a drop-in for 1.0: the outline to the site (slice
101.034 x 117.720 um, engine 211.228 x 295.380 um), the pin sides and layers and the bump array are the
same, so the controller can place either grade in the same floorplan. ``make GRADE=950`` builds it from the
same scripts into ``build/flow950``, with the sign-off configurations ``toe_slice_950`` and
``toe_top_950``. The constraints take the grade from ``TOE_GRADE``.

Where the time goes
~~~~~~~~~~~~~~~~~~~

The grade starts from the synthesized netlists of 1.0, because the die goals leave about 2 um2 of cell
growth in a slice before its size step adds a site column. Synthesis therefore runs at 1,176 ps as for 1.0,
and without the SLVT libraries, which changed ABC's mapping of the top even with every SLVT cell barred.
The speed comes after the floorplan, from Vt swap, sizing and placement.

Placed at 1.052 ns on LVT alone (``grade place 1``), the slice missed by 4.5 ps on two endpoints and the top
by 76.7 ps on 1,249, every one of them behind a context table read. That path reads the table (240 ps,
which no Vt swap changes), passes three levels in the ingress unit and 18 in the steering unit, seven of
them buffers that carry the steering decision to the four steering FIFOs. SLVT on its logic cells gives
about 15% of their 785 ps, which leaves about +41 ps at placement (est.), so both levels are closed by
implementation and the RTL is unchanged.

SLVT
~~~~

The grade loads the SLVT libraries beside LVT, and the flow bars every SLVT cell as it bars RVT. Two setup
repairs lift the bar: the one after the tree, with 40 ps of margin, and one more on the global route's
wires, by a hook that does nothing at 850 MHz (``flow/hooks/grade_route_repair.tcl``). A cell therefore
becomes SLVT only on a path that fails, and only as the twin of the LVT cell it replaces, with the same
footprint. Hold repair follows each time with SLVT barred again, because a faster cell only takes hold
slack away. After the tree, an SLVT cell whose pins keep the 40 ps margin as LVT goes back to LVT to recover
its leakage.

At 850 MHz the timing rounds after detailed routing repair what the extracted wires show. At the grade
they crashed the router's pin access whenever they changed cells, with or without Vt swaps (``grade slice
route 1``), so at the grade they repair nothing: setup and hold close on the global route, with room for
what detailed routing takes, and a shortfall after routing goes to sign-off unrepaired. Detailed routing
took 18.4 and 20.3 ps of setup from the global route's estimate in the slice's fourth and fifth routes and
8.4 ps of hold in the fifth, and 8.5 ps of hold at the top, where it gave 12.2 ps of setup back. The hook
therefore repairs setup with 45 ps of margin in the slice and 30 ps at the top, and hold with 20 ps at both
levels. The cap of 25% of cells is far
away. In ``release 1.1 try 1`` the slice has 529 SLVT cells of 36,010 (1.47%), 398 of them in the window
unit, 87 in the slice's own buffers and 39 in the epoch unit; the top has 62 of 39,408 (0.16%), 36 of them
in the steering unit and 18 in ingress lane 1; the engine has 2,178 of 183,448 (1.19%). The hold repair at
20 ps of margin raised the hold buffers to 5.0% of the slice's cell area and 6.7% of the top's (2.2% and
1.6% at 850 MHz), within the 8% target.

Port budgets
~~~~~~~~~~~~

At 850 MHz the slice's inputs give the top side 700 ps, so the slice keeps 1,176 - 700 - 35 = 441 ps from
pin to register. The maximum delay is absolute, so at 1.052 ns the same 700 ps would leave the slice
1,052 - 700 - 35 = 317 ps, less than ``st_valid`` to ``stamp_count`` and the epoch link's gate enable
take at SS. The grade's inputs therefore give the whole cut of 124 ps to the top side, 576 ps, and the slice
keeps its 441 ps. The top's side of an input crossing needs about 330 ps (Slice ports), which leaves about
246 ps. Outputs leave registers in the slice, which needs about 115 ps of the 1,052 - 700 - 35 = 317 ps, so
they keep 700 ps outside. The minimum delays stay at -20 ps.

=========  ==========  ===========  =================================
delay      inputs      outputs      slice keeps, inputs / outputs
=========  ==========  ===========  =================================
850 MHz    700 ps      700 ps       441 / 441 ps
950 MHz    576 ps      700 ps       441 / 317 ps
minimum    -20 ps      -20 ps
=========  ==========  ===========  =================================

IR drop
~~~~~~~

SRAM and cell power scale with the clock, by 950.6 / 850 = 1.118, so every part of a level's static drop
grows by that factor. The top's drop at 850 MHz was 13.24 mV on VSS (1.89%) and 12.41 mV on VDD (1.77%)
with the slices loaded (``release 1.0``). At the grade that becomes about 14.8 mV (2.11%) and 13.9 mV
(1.98%), over the top's 2.0% share. The top's mesh is already at the deck's widest M9 and closest spacing,
and the bumps are a package assumption, so the grade shares the 3% out again from the measured parts. The
slice's 0.49% becomes about 0.55%, so it gets 0.7% (4.9 mV) and the top 2.3% (16.1 mV). That leaves each
level about 0.15 and 0.19 points of margin, and the total stays at 3%. The grade's slice measured 0.54% on VSS and 0.49%
on VDD at 41.95 mW (``grade slice sign-off 1``, est.), and 0.54% again at 41.99 mW in ``release 1.1 try
1``. In that run the top measured 2.12% on VSS and 1.98% on VDD at 213.61 mW, each slice at its own
41.99 mW (est.), close to the 2.11% and 2.01% derived above.

Clock
~~~~~

The H-tree script, taps and leaf ends are those of 1.0. Flat timing at 1.052 ns on the layouts of
``release 1.1 try 1`` gives an insertion delay of 516.9 ps, a flop skew of 79.5 ps and a tap spread of
5.8 ps at SS (58.3 and 3.3 ps at FF). In the tap-pair tables every cross-tap class keeps positive hold at
FF with SLVT cells on its hold paths, 14.8 ps at worst from one top tap to another and 19.0 ps from a slice
to the top, and positive setup at SS, +13.8 ps at worst. The worst cross-tap OCV is 72.0 ps at FF.

Known risks
-----------

Each risk of the requirements is listed with the figure that closes it and the run that measured it. The
timing figures come from flat timing across both levels with the SRAMs' typical-only views (est.), on the
layouts that one ``make signoff`` built from a clean checkout of commit ``9bdaf7a`` (``repairs 4``), whose top
fails hold at FF by 2.32 ps on one path inside the egress tap and is not signed off. The tap-pair figures come from
the tap-pair table of ``scripts/flat_timing.tcl``, which was run for ``func`` at SS and FF; the shift runs
report slack, skew and spread but no tap pairs.

=========================================  ===================================================================
risk                                       status
=========================================  ===================================================================
select loop with SLVT capped at 25%        closed at ``WINDOW_DEPTH`` 6 with no SLVT cell (0% SLVT). The worst
                                           setup path inside a slice is at 10.5 ps at SS in flat timing, and
                                           the slice's sign-off, which times its ports by their budgets,
                                           reads 0.9 ps on the vertical link's enable. Depths above 6 are not
                                           built.
setup against hold on cross-tap paths      closed on the cross-tap paths. The worst cross-tap hold at FF is
                                           1.4 ps top tap to top tap, 14.9 ps slice to top, 57.5 ps top to
                                           slice and 79.1 ps on the epoch links, and the worst cross-tap setup
                                           at SS is 61.4 ps (top tap to top tap). OCV on the unshared tree is
                                           at most 116.9 ps at SS and 76.4 ps at FF, late minus early over
                                           both sides. Inside the egress tap one path misses hold at FF by
                                           2.32 ps (open, ``signoff/pending``). The reset pin has no removal
                                           check; recovery to the synchroniser's flops keeps 535 ps at SS
                                           under its 55% bound in the top's sign-off.
root-level gates on the unshared paths     gating checks met. The region gate enables keep 174.7 ps of setup
                                           at SS and 119.7 ps of hold at FF, the slice root gates 361.7 ps
                                           and 102.5 ps, with the always-on groups gated for the idle target.
steering to all four slices                closed on timing. On the top-to-slice pairs from the steering tap
                                           the worst setup slack at SS to slices 0, 1, 2 and 3 is 500.7,
                                           461.6, 521.1 and 524.1 ps. The testbench's latency run measured
                                           12 cycles against the bound of 14.
=========================================  ===================================================================

On their worst hold paths at FF the top-to-slice pairs carry 1,548 slice hold buffers and no top one, the
epoch links 308, all in the slices, and the slice-to-top pairs 96, all in the top (func, ``repairs 4``).
