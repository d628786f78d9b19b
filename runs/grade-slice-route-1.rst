Grade slice route 1: where the flow may swap to SLVT
====================================================

The slice of the 950 MHz grade was taken from the placement of ``grade place 1`` through the tree and
routing four times (``make GRADE=950 views-toe_slice``, ``build/flow950``), while we settled where the flow
may swap cells to SLVT. The SRAM views are typical only, so every figure is an estimate. Setup is at SS,
hold at FF, with OCV.

=====  ========  ===================================  ===================  ===================  ============
try    threads   SLVT allowed in                      after the tree       routed, first round  end
=====  ========  ===================================  ===================  ===================  ============
1      8         repair after the tree and routed     -45.5 ps (est.)      not reached          stopped
                 rounds, recovery at 15 and 40 ps
2      8         the same, recovery fixed             +10.8 ps, 93 SLVT    -20.9 ps, +0.6 ps    crash
3      8         the same, no recovery after routing  (as 2)               -20.9 ps, +0.6 ps    crash
4      14        repair after the tree only, 40 ps    +13.8 ps, 47 SLVT    -36.0 ps, +2.5 ps    crash
                 setup margin
5      14        as 4, and on the global route's      (as 4)               +1.6 ps, +1.6 ps     GDS, views
                 wires with 30 ps setup margin
=====  ========  ===================================  ===================  ===================  ============

Try 1. The repair after the tree took the worst slack from -44.8 ps to +10.8 ps with 113 cells swapped to
SLVT, 18 sized up and 12 buffers. The leakage recovery that followed read each pin's slack in ps and
multiplied it by 1e12 once more, so every cell seemed to have room and 100 of 106 SLVT cells went back to
LVT. Read again from ``4_cts.odb``, the database stood at -45.5 ps. The recovery now reads the library's
unit, and in try 2 it returned 13 of 106 cells and left the slack at +10.79 ps.

Tries 2 and 3. The detailed router ended with no violation, and the first timing round on the extracted
wires read -20.9 ps of setup (31.7 ps below the tree's estimate) and +0.6 ps of hold. It swapped 64 cells
to SLVT, sized 12 up and added 80 hold buffers. In try 2 the recovery then ran inside the incremental
global route and read -475.91 ps after it, and in both tries openroad then stopped on signal 11 in the
detailed router's pin access (``drt::FlexPA::genPatterns``)::

    SLVT recovery: 57 of 141 SLVT cells back to LVT, 84 left, setup -475.91 ps
    ...
    Signal 11 received
     3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool) in /usr/local/bin/openroad.bin
     ...
     9# drt::FlexPA::genPatterns(drt::frInst*, ...) in /usr/local/bin/openroad.bin

Try 3 had no recovery after routing and crashed in the same place. The rounds of 1.0 sized cells and added
buffers in the same way without a crash, so we take the Vt swaps as the cause; we have not read the
router's code. The grade's rounds after routing therefore leave SLVT barred, as in 1.0, and the repair after
the tree, the only one that swaps, keeps 40 ps of setup margin for the wires (31.7 ps were lost in try 2).

Try 4 (14 threads, to save time in this session; a release run pins its own count). The setup repair
after the tree reached +30.7 ps with one endpoint short of the margin, the epoch link's gate enable
(``u_epoch/u_link_gate/u_icg/ENA``), after 221 swaps to SLVT, 57 cells sized up and 32 buffers. Hold
repair then added 620 buffers, and setup fell to +13.84 ps. The recovery returned 161 of 208 SLVT cells to
LVT and left 47, at +13.84 ps. The repair after global routing, on LVT alone, ended at -17.6 ps with 18
endpoints short, and the first round on the extracted wires read -36.0 ps of setup and +2.5 ps of hold.

The round of try 4 repaired on LVT alone, as the rounds of 1.0 do: 200 cells sized up, 95 buffers, 155 pin
swaps and 36 hold buffers, which left -13.2 ps. Openroad then stopped on signal 11 in the same place. A
crash without any Vt swap means the swaps were not its cause. What the grade adds is SLVT cells in the
database and the SLVT libraries; we have not found which of them the pin access trips on, and 1.0's rounds
still change cells without a crash. The grade must therefore reach detailed routing with its setup closed,
so that the rounds after routing have nothing to change and only route again.

Try 5 adds a setup repair on the global route's wires, after the flow's own repair there and before the
guides are used (``flow/hooks/grade_route_repair.tcl``). SLVT is allowed, the margin is 30 ps for the 18.4
ps that detailed routing took from that estimate in try 4, and hold repair follows with SLVT barred. It
swapped 297 cells to SLVT, sized 22 up and added 5 buffers and 2 hold buffers, and left +21.90 ps of setup
and +10.00 ps of hold on the global route. The detailed router ended with no violation, and the first round
read +1.60 ps of setup and +1.57 ps of hold on the extracted wires, so it changed nothing and routed
again. The final slice has 33,880 cells, 342 of them SLVT (1.0%).

=================================  ==============  ==============
slice                              850 MHz (1.0)   950 MHz, try 5
=================================  ==============  ==============
setup after the tree (est.)        --              +13.8 ps
setup, first routed round          (closure 2)     +1.6 ps
hold, first routed round                           +1.6 ps
SLVT cells                         0               342
insertion delay at SS (views)      309.4 ps        304.5 ps
=================================  ==============  ==============

Views. The grade's slice LEF has the outline of 1.0 (101.034 x 117.72 um) and its 283 pins on the same
sides and layers, but 216 pins sit elsewhere along their edge, by 0.1 to 25.7 um, because the pin placer
follows the timing-driven placement. The obstructions cover the same area on every layer, and two implant
layers (SLVTN and SLVTP) are added for the SLVT cells. The pins of a slice are inside the engine, so the
controller sees only the engine's own pins. Whether those keep their 1.0 positions is checked once the
grade's top is built.

Not done: the extracted round's slack of +1.6 ps is thin, and the sign-off of this slice is recorded in
``grade slice sign-off 1``.

