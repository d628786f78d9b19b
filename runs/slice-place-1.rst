Slice placement 1
=================

The first placement of ``toe_slice`` at ``WINDOW_DEPTH`` 8, with the slice RTL of commit ``3db7f83``.
The core was 102.2 x 129.1 um at 54.8%. Setup at the slow corner missed by 309 ps (TNS -42.4 ns).

::

    u_window/head_older[38]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1117.84 1427.16 -309.33 (VIOLATED)
    Startpoint: u_window/stage_queue[0]$_DFFE_PP_
       83.05   83.05 ^ u_window/stage_queue[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      ...     (OA21/OA22 chain in the window, then through g_queue[3].u_queue and back)
     36.41 1427.13 v u_window/_55114_/Y (OA21x2_ASAP7_75t_L)

The worst endpoints were all the per-entry bits that record whether a queue's read register is older
than the entry. They were computed in the same cycle as the insertion decision, the queue's read
register reload and a 16-bit stamp compare, in series. The fix was to compare against registered values
only and to precompute the older bits one cycle ahead (slice place 2).
