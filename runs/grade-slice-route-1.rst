Grade slice route 1: where the flow may swap to SLVT
===================================================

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
4      14        repair after the tree only, 40 ps    +13.8 ps, 47 SLVT    -36.0 ps, +2.5 ps    see below
                 setup margin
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
