Top placement 1
===============

``toe_top`` placed with the slices as hardened blocks, from views written from an earlier placed slice
(104.4 x 131.2 um against 104.5 x 131.2 um now), so every figure here is an estimate. The die was
218.9 x 319.4 um, 1.46:1 against the specification's 1.4:1, with the band 54.8 um tall and the channel
8.0 um wide. 33,808 placed cells, 5,738 flops (5,736 scan flops in 6 chains with 3 lockup latches), cell
area 4,614.9 um2, 8,552.8 um2 free in the band and channel, so 54.0% against 55%.

::

    worst slack max 18.3
    tns max 0.0
    worst slack min 6.7

The band is taller than the planned 35 um because the top's logic is 33,037 cells against the planned
13,000, and the slices are larger than planned for the same reason, which set the outline. The next run
changes the slice aspect so that the die comes to 1.4:1.
