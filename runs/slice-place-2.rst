Slice placement 2
=================

``toe_slice`` at ``WINDOW_DEPTH`` 8 with the slice RTL as it stood at 20:36 UTC (the window's older bits
registered, not yet committed), flow of commit ``16524d1``. 44,745 placed cells, 5,962 flops, all of them
scan flops in 8 chains, cell area 5,904.7 um2. The core was 102.3 x 129.1 um, 11,005.7 um2 free of the
SRAMs and their keep-outs, so 53.7% against the 54% start.

::

    worst slack max -30.1
    tns max -631.8
    worst slack min -20.0

    u_window/g_head_older[25].g_queue[2].g_other.older$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1117.54 1147.64  -30.09 (VIOLATED)
    Startpoint: u_window/stage_valid$_SDFF_PN0_
       90.44   90.44 v u_window/stage_valid$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
       69.19  159.63 v u_window/_40055_/Y (OR3x1_ASAP7_75t_L)
       87.50  247.13 v u_window/_40057_/Y (OR4x1_ASAP7_75t_L)

The remaining paths still run from the insertion stage through a queue's refill decision into the older
bits. Setup is within the 60 ps aim; hold (-20 ps, ideal clocks) is for the repair after the clock tree.
The picture is ``toe_slice_place.png``: the four queue SRAMs stand in mirrored pairs along the far edge,
the rule table near the port edge.
