Top placement 2
===============

``toe_top`` placed with the slice views written from slice placement 3 (``WINDOW_DEPTH`` 6, aspect
1.16), so every figure here is an estimate. The top RTL is that of commit ``16524d1``. The floorplan
script sized the band from the synthesized area:

::

    Top size: cells 4789.9 um2, band 59.40 um tall with 8728.5 um2 free, die 204.128 x 286.200 um (1.40:1)

The slices are 96.98 x 112.32 um and the channel is 8.0 um. After placement there are 35,075 cells,
5,738 flops (5,736 scan flops in 6 chains with 3 lockup latches), 4,721.0 um2 of cells in 8,728.0 um2
of band, so 54.1% against the 55% start. Every cell is LVT apart from four RVT clock gates, and there
is no SLVT. ``make check-floorplan-toe_top`` passed with no miss (``die 204.13 x 286.20 um, 1.40:1``,
``channel 7.99 um``).

This run placed with a flow SDC that gave ``scan_en`` the ports' 45% input budget. Its buffer tree to
the 5,736 SE pins then set the worst path:

::

    worst slack max -19.6
    tns max -1336.7
    u_merge/g_staging[4].u_fifo/entries[155]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L) 1086.54 1106.12  -19.58 (VIOLATED)
    Startpoint: scan_en (input port clocked by core_clk)

``scan_en`` switches only in shift, at 10 ns, so the flow SDC now gives it the whole functional cycle.
The same placed database read with that SDC:

::

    worst slack max 24.6
    tns max 0.0
    worst slack min 1.8

    u_ingress1/packet_data[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  1108.82 1084.26   24.56 (MET)
    u_ingress1/packet_data[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  1111.80 1078.94   32.86 (MET)
    u_ingress1/packet_data[38]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1111.85 1078.72   33.13 (MET)
    u_ingress1/packet_data[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1111.90 1078.57   33.32 (MET)
    u_ingress1/packet_data[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1111.90 1078.50   33.40 (MET)

The worst path runs from the lane 1 context table's read data (240 ps, typical view) through the steer
decision and back into the lane's packet register. The top was not placed again with the new SDC.

=========================  ==============  ==============
figure                     top place 1     top place 2
=========================  ==============  ==============
die                        218.9 x 319.4   204.1 x 286.2
aspect                     1.46:1          1.40:1
band                       54.8 um         59.4 um
utilization                54.0%           54.1%
cells                      33,808          35,075
WNS / TNS (ps)             +18.3 / 0       +24.6 / 0
=========================  ==============  ==============
