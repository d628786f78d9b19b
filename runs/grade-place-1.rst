Grade place 1: where the time goes at 1.052 ns
==============================================

Before any change for speed we placed both levels of release 1.0 at the 950 MHz grade's period and read
the setup paths by class. Both runs use the 1.0 netlists and the 1.0 outline, with LVT only (SLVT loaded
and barred), ideal clocks and placement estimates at SS, 35 ps uncertainty and 5% derates.

- Slice: ``make GRADE=950 FLOW_CORES=4 place-toe_slice``, then ``make GRADE=950 classes-toe_slice``
  (``build/flow950``, this commit).
- Top: the same ORFS stages into ``build/explore950`` at 4 threads, with the routed slice views of
  release 1.0 in place of the grade's, which were not built yet.
- 1.0 for comparison: ``classes-`` on the placed databases of release 1.0 at 1.176 ns.

The report (``flow/report_classes.tcl``) takes every endpoint within 140 ps of failing, groups each by the
registers that start and end its worst path, and counts the logic cells on those paths. Its SLVT column
adds 15% of a path's logic cell delay to its slack, the gain of an SLVT twin at SS (INVx2 at 20 ps input
slew and 5.76 fF: 19.6 against 23.2 ps). Flops keep their scan cells and SRAMs have no twin, so neither
counts. The SRAM views are typical only, so every figure here is an estimate.

Netlists and outline
--------------------

The grade's slice netlist came out byte for byte the netlist of 1.0. The top's did not. With the SLVT
libraries loaded, ABC changed about 3,800 lines of the top's netlist (an INVx2 where 1.0 has an INVx1,
and the nets around it), although every SLVT cell was barred. The same synthesis with LVT and RVT alone
gives the 1.0 netlist exactly, so the Makefile now maps the grade's netlist without SLVT and builds the
database from it with SLVT loaded.

The first slice placement also took 13 SLVT cells. The floorplan stage runs a setup repair with Vt swap
before any cell list is read, so the grade's size step now bars the list first. The figures below are
from the second placement. Both placements gave the core of 1.0 (slice 98.874 x 115.560 um, top 209.034
x 293.220 um).

Slack
-----

=====================  ===========  ============  =========  =========  ===========  =============
level and period       WNS ps       TNS ps        endpoints  endpoints  logic cells  cells placed
                                                  < 0        < 140 ps   on those
                                                                        paths
=====================  ===========  ============  =========  =========  ===========  =============
slice, 1.0 at 1.176    -39.1        -1,123        50         452        1,176        32,759
slice, at 1.052        -4.5         -5.2          2          806        2,330        33,157
top, 1.0 at 1.176      +17.7        0             0          1,750      3,888        35,145
top, at 1.052          -76.7        -36,993       1,249      1,937      4,581        35,662
=====================  ===========  ============  =========  =========  ===========  =============

The slice's placement at 1.176 ns was the release's own, before the repair after the tree, and the two
slice placements differ by the timing-driven placer's choices as much as by the period. The slice at
1.052 ns has 40 endpoints within 20 ps and none worse than -4.5 ps.

Classes
-------

The worst class of each kind, with the estimate for SLVT on the logic cells of its worst path:

========================================================  =========  =======  ======  ========  ==========
class (start -> end)                                      level      WNS ps   levels  logic ps  with SLVT
========================================================  =========  =======  ======  ========  ==========
window refill into the age matrix (``stage_queue`` ->     slice      +6.7     25      851.6     +134.5
``g_head_older``)
fence list into the issue stage (``fence_valid`` ->       slice      -4.5     22      857.4     +124.2
``is_data``)
select (``valid`` -> ``g_head_older``)                    slice      +11.5    25      876.2     +142.9
SRAM reads (``gap`` of a queue -> ``is_stamp``)           slice      +12.6    21      855.8     +140.9
slice ports (``st_valid`` -> ``stamp_count``)             slice      +43.6    7       365.0     +98.4
epoch link gate enable (``epv_in`` -> ``u_link_gate``)    slice      +125.0   6       256.1     +163.4
ingress to steer (context table -> steering FIFO)         top        -76.7    21      785.5     +41.1
ingress tap to itself (context table -> ``i2_data``)      top        -13.3    20      724.0     +95.3
ingress to band (context table -> ``u_credit``)           top        -23.0    21      723.1     +85.5
merge (``oldest`` -> ``slot_valid``)                      top        +95.9    15      747.9     +208.1
========================================================  =========  =======  ======  ========  ==========

The cross-tap classes need the built tree. With ideal clocks they fall into the classes above, and their
tap-pair tables are run again on the routed grade.

At the top, every endpoint that fails starts at a context table (1,249 of 1,249). The worst path reads
``u_ingress1``'s table (239.8 ps from ``rclk``), takes three levels in the ingress unit and then 18 in
the steering unit, of which seven are placement buffers (310 ps) that carry the steering decision to the
four steering FIFOs and their 64-bit data. The read itself has no faster twin, and its clock already
hangs ahead of the region's padding. The logic behind it is 785 ps of cells, and SLVT on it gives about
118 ps, which leaves about +41 ps at placement. In 1.0 the same class went from +17.7 ps at placement to
+39.1 ps after routing, because the repair after the tree and the early SRAM clock more than paid for the
wires.

Decision
--------

Both levels are taken to close by implementation alone, with no RTL change. In the slice every class
keeps more than 98 ps with SLVT (est.), and at the top the worst class keeps about 41 ps. Even SLVT on
every logic cell of every path within 140 ps would be 2,330 cells in the slice and 4,581 at the top,
against the cap of 25% (about 8,290 and 8,900 cells). The flow therefore swaps to SLVT in the setup
repair after the tree and in the timing rounds after routing, on failing paths only, and swaps back
where a cell keeps 15 ps of slack as LVT.

Not checked here: the cross-tap pairs (no tree), hold at FF, and the slice's real views at the top.
