Grade slice sign-off 1
======================

``signoff run signoff/toe_slice_950.toml -j 8 -D flow=build/flow950 --record`` on the routed slice of
``grade slice route 1`` (try 5). The SRAM views are typical only, so timing, power and IR drop are
estimates.

The first run failed on power and IR. The bench runs ``core_clk`` at 1.176 ns unless told otherwise, and
sign-off takes power at the mode's period::

    FAIL  power        2 of 3 items passed, 468 s
            fail period/core_clk: the workload test=workload runs core_clk at 1.176 ns, and the mode func
            signs it off at 1.052 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 468 s

The grade's configurations now name the workload run with the bench's own period plusarg
(``workload = "test=workload +period_ns=1.052"``). The bench is unchanged. ``--only power,ir`` then
passed, and the whole run again gave::

    SIGNOFF PASS toe_slice_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================  ==================  ==================
figure                    850 MHz (1.0)       950 MHz grade
========================  ==================  ==================
period                    1.176 ns            1.052 ns
setup slack, SS           +13.5 ps            +1.6 ps
hold slack                +7.0 ps             +2.0 ps
port skew, SS             30.8 ps of 58.8     16.5 ps of 52.6
power at TT (workload)    37.54 mW            41.95 mW
static IR, VDD / VSS      0.49% / 0.48%       0.49% / 0.54% of 0.7%
die                       11,894 um2          11,894 um2
synthesized cells         32,452              32,452
cell area                 4,743.9 um2         4,794.4 um2
mutants, all / control    29/30, 20/20        29/30, 20/20
========================  ==================  ==================

The worst setup path runs from ``u_epoch/fence_valid[6]`` to ``u_window/is_data[18]``, the fence list
into the issue stage, which ``grade place 1`` already named as the worst class. Power rose by 1.117, close
to the 1.118 of the clock, and the slice's static drop of 0.54% on VSS is under the 0.55% that the review
expected (finding F1) and the grade's 0.7% share. The worst point is the rule table SRAM on both nets.
``toe_slice_950_ir_vss.png`` is the VSS map (``scripts/ir_map.py`` on the sign-off's voltage file, on the
share's scale of 4.9 mV). ``record`` wrote the grade's 17 figures to ``runs/signoff.csv``.

Not run on this slice: the grade's top and therefore flat timing across both levels, the tap-pair tables,
the idle ratio and the other project scripts, which need the top.
