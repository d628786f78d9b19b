Slice placement 3
=================

``toe_slice`` at ``WINDOW_DEPTH`` 6, passed to synthesis as a top parameter, with the slice RTL as it
stood at 21:13 UTC (working tree over commit ``16524d1``). Synthesis gave 32,205 cells against 44,745
placed at depth 8. The slice aspect was lowered from 1.26 to 1.16 so that the top comes to 1.4:1 (top
placement 2). The floorplan script sized the core from the synthesized area:

::

    Slice size: cells 4444.2 um2, free 8229.9 um2, keep-outs 2193.9 um2, core 94.824 x 110.160 um

The die is 96.98 x 112.32 um. After placement there are 32,337 cells, 4,602 flops (all scan flops in
8 chains), 4,412.2 um2 of cells in 8,244.8 um2 of free core, so 53.5% against the 54% start. Every
cell is LVT apart from the clock gate's RVT ICG, and there is no SLVT.

::

    worst slack max 22.3
    tns max 0.0
    worst slack min -20.0

    g_queue[2].u_queue/head_entry[61]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1117.04 1094.73   22.30 (MET)
    g_queue[2].u_queue/head_entry[63]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1117.10 1093.28   23.82 (MET)
    g_queue[2].u_queue/head_entry[62]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1117.17 1093.18   23.99 (MET)
    u_window/is_data[32]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)              1116.87 1092.63   24.24 (MET)
    g_queue[2].u_queue/head_entry[60]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1117.18 1092.83   24.36 (MET)

The worst path starts at the window's ``stage_queue`` register, crosses to the slice level and ends in
a queue's read register through a high-fanout select (two placement buffers, 165 ps). Setup is met at
the slow corner with ideal clocks and estimated wires. This run's flow SDC still gave ``scan_en`` the
ports' 700 ps budget (see top placement 2), which no worst path here reached. Hold (-20 ps) is the ports' -20 ps minimum
delay before any repair. ``make check-floorplan-toe_slice`` passed with no miss.

::

    ok    no cell inside a macro keep-out
    ok    utilization 53.5% (start target 54%)
    ok    281 pins checked for side and layer
    ok    8 chains

Not run: clock tree, routing and every later stage. The SRAM views are typical only, so the figures
are estimates.
