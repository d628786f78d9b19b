Kastelruth-TOE integration notes
================================

The controller places two copies of the engine, one per x16 port. Each copy is the hard macro ``toe_top``
with its four ``toe_slice`` partitions already merged into its layout, so the chip sees one block per
port with one clock, one reset and its own scan chains. The figures below come from the layouts that one
``make signoff`` built from a clean checkout of commit ``9bdaf7a`` (``repairs 4`` in ``runs/``), on the
RTL of ``d1757cb``, unless another run is named. Every timing figure rests on the SRAMs' typical-only
views and is an estimate.

That engine is not signed off: its slice gives SIGNOFF PASS, and its top fails hold at FF by 2.32 ps on
one register-to-register path inside the egress (``u_egress1/e2_data[44]`` to ``u_egress1/e3_data[60]``),
in both modes. ``make handoff`` was not run on it, so ``build/handoff`` holds no views of it. The last
signed-off engine is that of ``repairs 2`` (commit ``7b074e5``), whose RTL has the credit fault that
``repairs 3`` mends.

The engine's outline is 210.688 x 296.190 um, 0.54 um narrower and 0.81 um taller than release 1.0's, and
its pins follow its own placement. Its LEF has not been compared with 1.0's or with that of ``repairs 2``,
so the controller's floorplan and routes to the engine must be taken from the new views.

Grades
------

The engine comes in two grades built from the same scripts: 850 MHz (``core_clk`` 1.176 ns) and the
950 MHz grade (1.052 ns), which ``make GRADE=950`` builds. The grade was last built at commit ``dcddbcc``,
on the RTL and netlists of release 1.0, and kept 1.0's outline to the site, its pins, layers and bump
array; it has not been built on the current RTL. The figures in the rest of these notes are those of the
850 MHz engine of ``repairs 4`` unless a line names the grade. What differs between the grades' views:

==========================  =====================================  =====================================
view or figure              850 MHz                                950 MHz grade
==========================  =====================================  =====================================
functional period           1.176 ns                               1.052 ns
ingress and egress budgets  529 ps in, 588 ps out                  473 ps in, 526 ps out (45% and 50%)
slice input budget          700 ps outside, 441 ps inside          576 ps outside, 441 ps inside
SDC                         ``TOE_GRADE`` 850                      ``TOE_GRADE`` 950 (set at the top of
                                                                   each hand-off copy)
Liberty                     the 850 MHz engine's timing            the grade's own timing
threshold voltages          LVT (RVT clock gates)                  LVT with SLVT on failing paths
static IR share             1.0% slice, 2.0% top                   0.7% slice, 2.3% top
SRAM power for IR (est.)    1.4 and 0.5 mW                         1.57 and 0.56 mW
supply current              272 mA at TT (est.)                    305 mA at TT (est., 213.6 mW,
                                                                   release 1.1 try 1)
hand-off folder             ``build/handoff``                      ``build/handoff950``
==========================  =====================================  =====================================

The grade is not signed off. In ``release 1.1 try 1`` its slice gives SIGNOFF PASS with the release bars
and its top fails two slews (a clock leaf at TT and one output at SS), so the grade's views are not for
integration yet. What that try's views show against release 1.0's (``scripts/lef_compare.py``):

- The engine's LEF has the same outline, the same 352 pin names on the same edges and layers, and the same
  VDD and VSS bump pins, ``core_clk`` and ``core_rst_n``. But 244 of its pins, every one an ingress or
  egress pin (``ig0_`` 49, ``ig1_`` 59, ``eg0_`` 67, ``eg1_`` 69), sit elsewhere along their edge, by 0.05
  to 23.4 um (median 2.8 um), because pin placement follows the grade's placement. The controller's routes
  to those pins would differ between the grades, so the grade is not yet a drop-in for 1.0: open.
- The obstructions cover the same area on every layer and add the SLVT implant layers (SLVTN, SLVTP).
- Inside the engine the slice's LEF keeps its outline, pin edges and layers, with 216 of its 283 pins moved
  along their edge (0.1 to 25.7 um).

Outline and placement
---------------------

The engine is a rectangle of 210.688 x 296.190 um (62,404 um2, 1.406:1) with the slices in a 2x2 grid and
the top's logic in the central cross. The engine is built and timed in R0. ASAP7 allows no SRAM turned by 90 degrees, so R90 and
R270 are excluded, and a mirrored placement has not been checked against the controller's floorplan, which
expects ingress on the west edge and egress on the east edge. The core stands 1.08 um inside the die
edge, and the pins sit on the die edge. We have not worked out a halo for the chip's own cells around the
macro, so the chip's usual block halo applies. Inside the engine the SRAM keep-outs are 4 um in x and 2 um in y. The
chip must route nothing over the macro on M1 to M7. The engine uses M1 to M7 for signals and its H-tree trunks run on M6 and M7 over the slices. The chip
may route over the macro on M8 and M9 only where the engine's own supply straps and pins leave tracks free.

Pins
----

=====================================  =====  =======  ================================================
ports                                  side   layer    notes
=====================================  =====  =======  ================================================
``ig0_*``, ``ig1_*`` (132 pins)        west   M4       within the band's height
``eg0_*``, ``eg1_*`` (138 pins)        east   M4       within the band's height
``core_clk``                           south  (LEF)    mid-south, at the end of the channel
``core_rst_n``, ``scan_*``             south  (LEF)    beside ``core_clk``
``VDD``, ``VSS``                       top    M9       one LEF pin shape per pad
=====================================  =====  =======  ================================================

Supply
------

The engine is fed from M9 pads at a 50 um pitch, with ``VDD`` and ``VSS`` pads interleaved and each pad
drawn as one pin shape in the LEF. The specification's section "Power grid and IR drop" gives the split of
the 3% static IR limit: 1.0% in a slice, 2.0% in the top's grid from its M9 pins down to the slices' M5
pins. Nothing of the limit is left for the chip above the engine's M9 pins, so the chip's own bumps and
redistribution must be counted against a budget of its own, outside this one.

==========  ============================================  ============================================
net         supply current at TT                          source
==========  ============================================  ============================================
``VDD``     272 mA (190.3 mW at 0.7 V)                    power of the workload run, with SRAM estimates
``VSS``     equal to ``VDD``                              
==========  ============================================  ============================================

The power is the top's workload run with each slice counted at its own run's 37.47 mW and each table SRAM
at its view's power plus 1.4 mW. There are 24 pads a net, about 11.3 mA a pad on average. The static drop
was 1.89% on ``VDD`` and 1.98% on ``VSS`` at the top and 0.48% inside a slice, so the engine uses about
2.5% of the 3%.

Clock
-----

``core_clk`` is the only clock, 850 MHz (1.176 ns) in the functional mode and 100 MHz in scan shift. The
root pin is at the middle of the south edge. The SDCs drive every input, the clock pin included, from a
``BUFx4_ASAP7_75t_R`` and set no source latency, so the chip must deliver a slew no slower than that cell's
at the pin, and its clock tree must balance the pin against its own registers that talk to the engine's
ports. Insertion delay from the pin to the registers, as flat timing measured it (late arrivals):

================  =================  =================  ==================================
corner            insertion, min     insertion, max     mean
================  =================  =================  ==================================
SS                415.3 ps           520.4 ps           476.6 ps
FF                252.2 ps           333.9 ps           295.7 ps
================  =================  =================  ==================================

The ingress registers sit on the ingress tap and the egress registers on the egress tap. Sign-off's mean
arrival at the top's port registers, which the port budgets count from, was 419.5 ps at SS, 318.9 ps at TT
and 262.6 ps at FF, with every port register within 25.5 ps of it at SS.

Port budgets
------------

Sign-off counts every port budget from the mean clock arrival at the registers behind the port
(``at_mean_arrival`` in the SDCs), not from the clock pin. The chip therefore sees its own budget shifted
by that mean arrival and must balance its clock to it.

==========  =================================  ==================================
ports       outside the engine                 inside
==========  =================================  ==================================
ingress     input delay 529 ps (45%)           612 ps to the register
egress      output delay 588 ps (50%)          553 ps from the register
==========  =================================  ==================================

The minimum delays are zero at both edges. Uncertainty is 35 ps for setup and 8 ps for hold.

Reset
-----

``core_rst_n`` is active low and may be asserted and released asynchronously to ``core_clk``. The two flops
of ``toe_reset_sync`` on the top's always-on branch synchronise it, and every other flop is reset
synchronously from their output, so the clock must run while the reset is asserted. After release the engine sweeps its tables for 128 cycles and raises ``ig*_ready`` and
``eg*_crd_ready`` together at the 133rd ``core_clk`` edge, counting as edge 1 the first edge at which
``core_rst_n`` is high. In ``scan_mode`` the reset comes straight from the pin. The pin has no input delay
and no removal check: its SDC bounds it to the synchroniser within 55% of the period (647 ps at 850 MHz).

Scan
----

The engine has 38 chains: 6 at the top (``scan_in[5:0]``, ``scan_out[5:0]``) of 940 or 941 flops, and 8 in
each slice (``scan_in[37:6]``) of 575 or 576 flops. The netlist has 24,051 scan flops, all on chains, and the
scan shift simulation flushed every chain. ``scan_en`` selects shift and opens every
clock gate through its test enable, and ``scan_mode`` takes the reset from the pin. In capture each gate
follows its functional enable. Shift runs at 100 MHz. Lockup latches (``DLLx1``) sit where a chain
crosses from one tap to another, so a chain may be shifted across the engine at that rate without hold
fixes of the chip's own.

Views
-----

``make handoff`` writes the views of both levels to ``build/handoff`` with a ``MANIFEST`` that holds each
file's sha256, the commit and whether the tree was clean, and the sign-off verdict of each level.

============================  ======================================================
view                          corners and modes
============================  ======================================================
GDS, LEF, netlist             one each per level
Liberty                       slow (SS), typical (TT), fast (FF)
SPEF                          SS, TT, FF (one extraction: the same file three times)
SDC                           ``func`` and ``shift``
============================  ======================================================

The SRAMs have a typical view only. Every slow and fast figure of the engine, its Liberty included, uses
that view for the SRAMs, so the SRAM timing in the slow and fast Liberty is an estimate.

One set of RC rules serves the slow and the fast corner here (the sign-off's corners note), so the three SPEF files of
a level hold the same extraction under three names.

Open items
----------

The top of ``repairs 4`` fails hold at FF by 2.32 ps on one endpoint, listed in ``signoff/pending``; its
slice gives SIGNOFF PASS. ``make handoff`` was not run on that build. The SRAM timing and power in every
view rest on the SRAMs' typical-only views and are estimates. A mirrored placement of the engine has not
been checked against the controller's floorplan.
