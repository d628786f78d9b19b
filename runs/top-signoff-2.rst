Top sign-off 2
==============

``signoff run signoff/toe_top.toml -j 7 -D flow=build/r7 --record`` on the layout of ``top route 2`` after
its last edits (``flow/toe_top/eco_final.tcl``), with the slices by the views, GDS and netlist of slice r7
(``slice sign-off 2``). The verdict is SIGNOFF OPEN: every check passes except static IR drop, which stands
in ``signoff/pending``. The SRAM and slice power are what their views state, so power and IR drop are
estimates, as are timing figures that touch the SRAMs.

Two earlier runs on the same layout were stopped. The first, before the last edits, read the scan_mode slew
and reset removal misses described in ``top route 2``. The second, after them, failed only on the rtl check,
whose 20 differing registers all came from four lane-1 lane-bit registers that synthesis replaces by a
constant. They are now listed under ``[[retimed]]`` in ``signoff/toe_top.toml``, and the three scan lockup
latches, the 22 unread ingress bits and the egress lane bits under ``[[allow]]``, each with its reason.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 20 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  parasitics   3 of 3 items passed, 63 s
    PASS  electrical   13 of 13 items passed, 64 s
    PASS  slack        48 of 48 items passed, 66 s
    PASS  corners      11 of 11 items passed, 70 s
    PASS  crossings    2 of 2 items passed, 102 s
    PASS  macros       11 of 11 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  clocks       10 of 10 items passed, 210 s
    PASS  constrained  19 of 19 items passed, 210 s
    PASS  exceptions   3 of 3 items passed, 210 s
    PASS  sdc          20 of 20 items passed, 212 s
    PASS  bench        15 of 15 items passed, 264 s
    PASS  coverage     4 of 4 items passed, 280 s
    PASS  lvs          7 of 7 items passed, 318 s
    PASS  routing      6 of 6 items passed, 328 s
    PASS  power        3 of 3 items passed, 391 s
    PASS  gatesim      24 of 24 items passed, 466 s
    PASS  rtl          7 of 7 items passed, 480 s
    OPEN  ir           0 of 2 items passed, 509 s
    PASS  drc          3 of 3 items passed, 1293 s
    PASS  mutants      2 of 2 items passed, 1427 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN toe_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack in ``func`` by corner, IR drop and mutants::

    recovery/func/SS   0.39525 ns (at least 0), core_rst_n to u_reset_sync/stage2$_DFF_PN0_/RESETN
    setup/func/SS      0.01587 ns (at least 0), u_ingress1/u_context/u_ram/rdata_out[17] to u_steer/gen_fifo[2].u_fifo/storage[94]$_DFF_P_/D
    removal/func/SS    0.049045 ns (at least 0), core_rst_n to u_reset_sync/stage1$_DFF_PN0_/RESETN
    hold/func/SS       0.017728 ns (at least 0), u_ingress0/skid_data[53]$_DFFE_PP_/QN to u_ingress0/i2_data[27]$_DFFE_PP_/SI
    recovery/func/TT   0.4526 ns (at least 0), core_rst_n to u_reset_sync/stage2$_DFF_PN0_/RESETN
    setup/func/TT      0.26556 ns (at least 0), u_ingress0/u_context/u_ram/rdata_out[17] to u_steer/gen_fifo[2].u_fifo/storage[182]$_DFF_P_/D
    removal/func/TT    0.025818 ns (at least 0), core_rst_n to u_reset_sync/stage1$_DFF_PN0_/RESETN
    hold/func/TT       0.014557 ns (at least 0), u_ingress0/packet_data[58]$_DFFE_PP_/QN to u_ingress0/i2_data[26]$_DFFE_PP_/SI
    recovery/func/FF   0.48484 ns (at least 0), core_rst_n to u_reset_sync/stage2$_DFF_PN0_/RESETN
    setup/func/FF      0.3604 ns (at least 0), ig0_valid to u_ingress0/skid_data[114]$_DFFE_PP_/D
    removal/func/FF    0.014695 ns (at least 0), core_rst_n to u_reset_sync/stage1$_DFF_PN0_/RESETN
    hold/func/FF       0.010154 ns (at least 0), u_steer/gen_fifo[0].u_fifo/storage[40]$_DFF_P_/QN to u_steer/gen_fifo[0].u_fifo/storage[92]$_DFF_P_/SI
    ir drop/VDD        5.2014 % (at most 2), 36.4 mV at u_slice1 (160.488, 234.078)
    ir drop/VSS        5.6193 % (at most 2), 39.3 mV at u_slice0 (51.984, 234.073)
    mutants all        86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent); see build/signoff/toe_top/mutants/mutants.csv
    mutants control    95 % (at least 70), 19 of 20 caught (0 others proved equivalent); see build/signoff/toe_top/mutants/mutants.csv

The IR drop peaks at the north slices, the blocks furthest from the supply pins, with 177 mW of the 193 mW
total in the SRAMs and slices by their views. Sizing the top's M8 and M9 grid and its supply pins for that
current is open.
