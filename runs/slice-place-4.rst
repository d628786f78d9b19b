Slice placement 4: timing closure in the RTL
============================================

A series of placements of ``toe_slice`` from its RTL, with the flow of commit ``16524d1`` and later, run to
placement at depths 6, 8 and 10 (``VERILOG_TOP_PARAMS``) while the RTL was changed for timing. Setup at
SS with ideal clocks, 35 ps uncertainty and 5% derates, scan flops in.

======================  =====  ======  ========  =======================
RTL                     depth  WNS     TNS       cells synth / placed
======================  =====  ======  ========  =======================
as first written        8      -309.3  -42,436   -- / 45,231
as first written        6      -198.2  -18,284   32,404 / 33,434
changes 1 and 2         6      -5.6    -5.6      32,276 / 32,383
changes 1 to 3          6      +0.8    0         32,205 / 32,394
changes 1 to 4          8      -22.6   -390      43,638 / 44,257
changes 1 to 4          6      +39.6   0         32,546 / 32,713
changes 1 to 4          10     -66.9   -3,898    51,328 / 52,243
======================  =====  ======  ========  =======================

The first placements missed on the bits that record, per window entry, whether a queue's read register
is older. A room check, the insertion move, the refill grant, a stamp mux and a 16-bit compare were in
series. The changes:

1. Each entry is compared with every other queue's SRAM output stamp, and the refill grant only picks the
   result, so no compare follows the grant.
2. The compares use only the sign of the stamp difference, which is exact because live stamps are
   distinct and lie within half the range (the span guard).
3. The queues' empty and gap flags are registered, which takes the count compare out of wakeup.
4. Freed fence slots go to the epoch unit one-hot.

At depth 6, now the default, the worst endpoints are a queue's head entry, reached from the insertion
stage through the refill grant::

    g_queue[1].u_queue/head_entry[59]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1117.05 1077.49   39.57 (MET)
    worst slack max 39.6
    worst slack min -20.2
    cells 32713, flops 4602, scan flops 4602, cell area 4451.4 um2
    LVT 32712, RVT 1, SLVT 0 cells (SLVT 0.0%)
    core 95.148 x 110.430 um, free 8306.2 um2, utilization 53.6%

The select loop (valid to valid) has +208.8 ps at depth 6 and +91.8 ps at depth 8. Depth 10 misses on the
issue mux over 40 entries. The function was held by the engine's bench at both levels after the changes,
and by a cycle-by-cycle comparison of the old and new slice on random traffic (60,000 cycles a seed,
three seeds at depth 6 and four at depth 8, no mismatch), which is a scratch check and not part of the
project. The hold figure is the ports' -20 ps minimum delay with ideal clocks, for the repair after the
clock tree.
