Tap pairs 2
===========

The tap-pair tables of flat timing for ``func`` at SS and FF on the layouts of ``closure 2`` (build/r10,
commit ``8e83071``), as ``scripts/flat_timing.tcl`` wrote them (run by hand at two threads with the inputs of
make's sign-off folders, ``build/metrics_hand/flat``). Every launch and capture tap pair with at least one
path is listed: the four top taps (``clk_tap_*``) and the four slice pins (``u_slice*``). The specification's
section on timing across the taps reads its figures from these tables.

SS
--

::

    Tap pairs at func SS, slack and delays in ps. Unshared: late clock delay below the common point,
    launch and capture side, on the worst hold path. OCV: late minus early arrival on both unshared parts,
    on the worst hold path and the worst of the pair. Hold buffers: on the pair's worst hold paths.
    
    launch             capture            class                         paths    setup     hold  common point            launch capture    OCV  worst    top slice
    clk_tap_band       clk_tap_band       region gate enable                2    145.6    296.1  u_credit/u_credit_gate/u_icg/CLK   147.6     0.0   25.0   47.2      0     0
    clk_tap_ingress    clk_tap_band       region gate enable                2    295.5    432.5  clk_root_buf/Y           352.6   210.3   73.8   76.2      0     0
    clk_tap_steer      clk_tap_band       region gate enable                2    171.8    421.6  clk_root_buf/Y           364.8    99.5   58.5   71.6      0     0
    u_slice0           clk_tap_band       region gate enable                2    231.6    418.3  clk_root_buf/Y           415.8   210.3   82.9   82.9      0     0
    u_slice1           clk_tap_band       region gate enable                2    189.1    403.4  clk_root_buf/Y           420.5   210.3   83.4   83.4      0     0
    u_slice2           clk_tap_band       region gate enable                2    193.2    408.4  clk_root_buf/Y           414.9   210.3   82.7   82.8      0     0
    u_slice3           clk_tap_band       region gate enable                2    156.8    392.7  clk_root_buf/Y           420.9   210.3   83.5   83.5      0     0
    clk_tap_band       clk_tap_egress     region gate enable                1    518.9    383.8  clk_root_buf/Y           366.9   104.7   59.5   63.8      0     0
    clk_tap_ingress    clk_tap_egress     region gate enable                1    400.7    547.9  clk_root_buf/Y           373.4   104.7   61.6   61.6      0     0
    clk_tap_steer      clk_tap_egress     region gate enable                1    293.2    655.0  clk_root_buf/Y           368.1   104.7   60.1   60.1      0     0
    clk_tap_band       clk_tap_ingress    region gate enable                1    496.7    408.5  clk_root_buf/Y           348.3    98.0   60.8   63.0      0     0
    clk_tap_ingress    clk_tap_ingress    region gate enable                3    388.9    240.7  clk_tap_ingress_buf/Y    280.3   144.1   50.7   50.9      0     0
    clk_tap_steer      clk_tap_ingress    region gate enable                1    197.4    736.2  clk_root_buf/Y           368.1    98.0   59.3   59.3      0     0
    clk_tap_band       clk_tap_steer      region gate enable                1    556.8    419.1  clk_root_buf/Y           343.2    95.4   60.1   60.9      0     0
    clk_tap_ingress    clk_tap_steer      region gate enable                1    420.7    500.3  clk_root_buf/Y           352.6    95.4   61.2   63.6      0     0
    clk_tap_steer      clk_tap_steer      region gate enable                1    205.2    427.1  u_clocks/u_steer_gate/u_icg/CLK   256.1     0.0   34.8   34.8      0     0
    u_slice0           clk_tap_steer      region gate enable                1    361.2    598.7  clk_root_buf/Y           404.7    95.4   73.6   73.6      0     0
    u_slice1           clk_tap_steer      region gate enable                1    318.7    638.7  clk_root_buf/Y           409.5    95.4   74.1   74.1      0     0
    u_slice2           clk_tap_steer      region gate enable                1    322.9    628.0  clk_root_buf/Y           403.8    95.4   73.5   73.5      0     0
    u_slice3           clk_tap_steer      region gate enable                1    286.5    660.0  clk_root_buf/Y           409.9    95.4   74.2   74.2      0     0
    clk_tap_band       u_slice0           slice root gate enable            1    678.2    287.5  clk_root_buf/Y           361.0   294.1   84.9   84.9      0     3
    clk_tap_steer      u_slice0           slice root gate enable            1    648.1    300.8  clk_root_buf/Y           343.5   232.5   77.4   78.8      0     0
    u_slice0           u_slice0           slice root gate enable            8    267.5    198.2  u_slice0/u_window/u_credit_gate/u_icg/CLK    96.8     0.0   16.1   66.1      0     0
    u_slice1           u_slice0           slice root gate enable            1    498.2    271.1  clk_root_buf/Y           388.4   311.1   93.6   95.2      0     1
    u_slice2           u_slice0           slice root gate enable            1    454.0    371.3  clk_root_buf/Y           383.9   311.1   93.3   93.3      0     0
    clk_tap_band       u_slice1           slice root gate enable            1    775.4    202.9  clk_root_buf/Y           359.5   298.8   87.1   87.1      0     3
    clk_tap_steer      u_slice1           slice root gate enable            1    580.6    355.0  clk_root_buf/Y           349.1   237.2   79.2   79.3      0     0
    u_slice0           u_slice1           slice root gate enable            1    506.9    259.4  clk_root_buf/Y           383.6   315.8   93.6   95.2      0     1
    u_slice1           u_slice1           slice root gate enable            8    267.5    198.2  u_slice1/u_window/u_credit_gate/u_icg/CLK    96.8     0.0   16.1   66.1      0     0
    u_slice3           u_slice1           slice root gate enable            1    447.9    361.8  clk_root_buf/Y           388.8   315.8   94.2   94.6      0     0
    clk_tap_band       u_slice2           slice root gate enable            1    703.1    266.0  clk_root_buf/Y           356.9   293.2   85.3   85.3      0     3
    clk_tap_steer      u_slice2           slice root gate enable            1    661.7    305.8  clk_root_buf/Y           339.3   231.6   76.0   76.0      0     2
    u_slice0           u_slice2           slice root gate enable            1    454.1    370.1  clk_root_buf/Y           383.6   310.2   92.9   93.3      0     0
    u_slice2           u_slice2           slice root gate enable            8    267.5    198.2  u_slice2/u_window/u_credit_gate/u_icg/CLK    96.8     0.0   16.1   66.1      0     0
    u_slice3           u_slice2           slice root gate enable            1    497.9    273.7  clk_root_buf/Y           388.8   310.2   93.6   95.2      0     1
    clk_tap_band       u_slice3           slice root gate enable            1    732.2    240.9  clk_root_buf/Y           353.7   299.2   86.2   86.2      0     3
    clk_tap_steer      u_slice3           slice root gate enable            1    607.7    364.9  clk_root_buf/Y           343.4   237.6   77.9   77.9      0     0
    u_slice1           u_slice3           slice root gate enable            1    452.5    368.6  clk_root_buf/Y           389.5   316.2   94.6   94.6      0     0
    u_slice2           u_slice3           slice root gate enable            1    508.7    264.7  clk_root_buf/Y           382.7   316.2   93.6   95.2      0     1
    u_slice3           u_slice3           slice root gate enable            8    267.5    198.2  u_slice3/u_window/u_credit_gate/u_icg/CLK    96.8     0.0   16.1   66.1      0     0
    u_slice1           u_slice0           slice to slice over eph_         16    664.4    168.7  clk_root_buf/Y           388.4   410.5  110.0  111.6      0    89
    u_slice0           u_slice1           slice to slice over eph_         16    673.2    157.4  clk_root_buf/Y           383.6   415.2  110.0  111.6      0    89
    u_slice3           u_slice2           slice to slice over eph_         16    664.0    171.2  clk_root_buf/Y           388.8   409.6  109.9  111.6      0    89
    u_slice2           u_slice3           slice to slice over eph_         16    674.9    161.9  clk_root_buf/Y           382.7   415.6  109.9  111.6      0    89
    u_slice2           u_slice0           slice to slice over epv_          8    635.7    262.2  clk_root_buf/Y           383.9   410.6  109.7  109.8      0    31
    u_slice3           u_slice1           slice to slice over epv_          8    635.6    253.7  clk_root_buf/Y           388.8   415.5  110.7  111.1      0    31
    u_slice0           u_slice2           slice to slice over epv_          8    634.5    263.9  clk_root_buf/Y           383.6   409.8  109.4  109.8      0    31
    u_slice1           u_slice3           slice to slice over epv_          8    639.0    259.6  clk_root_buf/Y           389.5   415.8  111.0  111.1      0    31
    u_slice0           clk_tap_band       slice to top                    864    152.3     74.7  clk_root_buf/Y           409.2   356.8  104.3  112.8      0     0
    u_slice1           clk_tap_band       slice to top                    864    179.1     80.4  clk_root_buf/Y           413.4   366.1  108.2  114.8      4     0
    u_slice2           clk_tap_band       slice to top                    864    200.3     70.6  clk_root_buf/Y           408.7   361.0  106.0  112.7      0     0
    u_slice3           clk_tap_band       slice to top                    864    316.3     71.2  clk_root_buf/Y           413.7   368.1  108.3  113.5      2     0
    u_slice0           clk_tap_ingress    slice to top                      2    753.3    130.2  clk_root_buf/Y           414.3   377.1   96.5   96.5      0     0
    u_slice1           clk_tap_ingress    slice to top                      1    625.0    309.9  clk_root_buf/Y           420.2   372.9   97.0   97.0      0     0
    u_slice2           clk_tap_ingress    slice to top                      2    766.3    133.6  clk_root_buf/Y           413.4   375.5   96.2   96.2      0     0
    u_slice3           clk_tap_ingress    slice to top                      1    646.6    300.1  clk_root_buf/Y           420.6   370.4   96.8   96.8      0     0
    u_slice0           clk_tap_steer      slice to top                      6    581.6    139.0  clk_root_buf/Y           406.5   343.2  107.6  108.8      0     0
    u_slice1           clk_tap_steer      slice to top                      7    539.1    138.3  clk_root_buf/Y           411.3   349.3  109.6  110.8      0     0
    u_slice2           clk_tap_steer      slice to top                      6    543.2    111.8  clk_root_buf/Y           405.6   352.6  109.7  109.7      0     0
    u_slice3           clk_tap_steer      slice to top                      7    506.8    187.2  clk_root_buf/Y           411.7   348.0  109.3  109.3      0     0
    u_slice0           u_slice0           slice, same tap                4607     13.5     23.5  u_slice0/clkbuf_0_clk_pin/Y   284.3   264.5   80.5   86.1      0   880
    u_slice1           u_slice1           slice, same tap                4607     13.5     23.5  u_slice1/clkbuf_0_clk_pin/Y   284.3   264.5   80.5   86.1      0   880
    u_slice2           u_slice2           slice, same tap                4607     13.5     23.5  u_slice2/clkbuf_0_clk_pin/Y   284.3   264.5   80.5   86.1      0   880
    u_slice3           u_slice3           slice, same tap                4607     13.5     23.5  u_slice3/clkbuf_0_clk_pin/Y   284.3   264.5   80.5   86.1      0   880
    clk_tap_egress     clk_tap_band       top tap to top tap               26    379.3    188.8  clk_root_buf/Y           377.6   357.5  101.5  101.8      0     0
    clk_tap_ingress    clk_tap_band       top tap to top tap              275    110.6     81.7  clk_root_buf/Y           352.6   355.1  101.4  102.7      0     0
    clk_tap_steer      clk_tap_band       top tap to top tap              543    212.7     32.5  clk_root_buf/Y           342.2   357.8   98.4  101.9     11     0
    clk_tap_band       clk_tap_egress     top tap to top tap              197    396.6     19.0  clk_root_buf/Y           366.7   382.6  103.9  103.9     32     0
    clk_tap_ingress    clk_tap_egress     top tap to top tap              100    249.9    266.8  clk_root_buf/Y           370.6   234.7   76.2   99.8      0     0
    clk_tap_steer      clk_tap_egress     top tap to top tap                6    516.4    381.8  clk_root_buf/Y           368.1   382.6   98.3   98.3      0     0
    clk_tap_band       clk_tap_ingress    top tap to top tap              490    274.7     92.2  clk_root_buf/Y           357.1   359.0   97.2  101.5    106     0
    clk_tap_steer      clk_tap_ingress    top tap to top tap              505    184.4     43.2  clk_root_buf/Y           342.8   353.2  100.1  102.7    108     0
    clk_tap_band       clk_tap_steer      top tap to top tap             1248    258.9     55.8  clk_root_buf/Y           360.6   364.9   96.6  101.4      9     0
    clk_tap_ingress    clk_tap_steer      top tap to top tap             1252     39.1     56.7  clk_root_buf/Y           353.1   340.7   99.6  101.2      3     0
    clk_tap_band       u_slice0           top to slice                     46    605.8    161.0  clk_root_buf/Y           355.0   410.2  105.1  106.2      0   290
    clk_tap_steer      u_slice0           top to slice                     71    453.9     88.2  clk_root_buf/Y           344.9   378.1  101.7  102.6      0   118
    clk_tap_band       u_slice1           top to slice                     46    586.0    119.9  clk_root_buf/Y           359.5   420.2   99.9  106.8      0   290
    clk_tap_steer      u_slice1           top to slice                     71    380.9     88.0  clk_root_buf/Y           349.7   378.8  102.6  103.4      0   118
    clk_tap_band       u_slice2           top to slice                     46    610.0    157.2  clk_root_buf/Y           355.0   409.3  105.0  106.1      0   290
    clk_tap_steer      u_slice2           top to slice                     71    628.9     80.7  clk_root_buf/Y           342.0   374.8  100.2  101.1      0   118
    clk_tap_band       u_slice3           top to slice                     46    608.5    154.2  clk_root_buf/Y           359.8   419.4   99.5  106.9      0   290
    clk_tap_steer      u_slice3           top to slice                     71    509.0    103.8  clk_root_buf/Y           346.6   378.2  101.5  102.7      0   118
    clk_tap_band       clk_tap_band       top, same tap                  3480    167.6     30.2  clkbuf_3_6_0_band_clk/Y    89.1    89.2   29.9   73.9    266     0
    clk_tap_egress     clk_tap_egress     top, same tap                   452    335.5     34.6  clkbuf_1_1__f_egress_clk/Y    47.5    47.1   16.1   41.9     52     0
    clk_tap_ingress    clk_tap_ingress    top, same tap                   542     74.3     33.6  clkbuf_0_u_ingress0/clk_capture/Y    42.0    42.3   15.3   77.2    215     0
    clk_tap_steer      clk_tap_steer      top, same tap                  1272    170.7     33.5  clkbuf_3_2__f_steer_clk/Y    45.1    43.6   15.8   67.6     68     0

FF
--

::

    Tap pairs at func FF, slack and delays in ps. Unshared: late clock delay below the common point,
    launch and capture side, on the worst hold path. OCV: late minus early arrival on both unshared parts,
    on the worst hold path and the worst of the pair. Hold buffers: on the pair's worst hold paths.
    
    launch             capture            class                         paths    setup     hold  common point            launch capture    OCV  worst    top slice
    clk_tap_band       clk_tap_band       region gate enable                2    577.9    156.1  u_credit/u_credit_gate/u_icg/CLK    85.7     0.0   13.2   28.2      0     0
    clk_tap_ingress    clk_tap_band       region gate enable                2    682.6    226.0  clk_root_buf/Y           222.1   135.9   46.3   48.8      0     0
    clk_tap_steer      clk_tap_band       region gate enable                2    566.8    224.3  clk_root_buf/Y           229.1    72.2   38.0   45.3      0     0
    u_slice0           clk_tap_band       region gate enable                2    629.7    233.9  clk_root_buf/Y           263.0   135.9   51.9   51.9      0     0
    u_slice1           clk_tap_band       region gate enable                2    607.8    216.0  clk_root_buf/Y           261.2   135.9   51.6   51.6      0     0
    u_slice2           clk_tap_band       region gate enable                2    608.8    220.4  clk_root_buf/Y           262.3   135.9   51.8   51.8      0     0
    u_slice3           clk_tap_band       region gate enable                2    586.8    211.2  clk_root_buf/Y           261.9   135.9   51.7   51.7      0     0
    clk_tap_band       clk_tap_egress     region gate enable                1    778.6    210.8  clk_root_buf/Y           230.5    71.6   38.2   41.9      0     0
    clk_tap_ingress    clk_tap_egress     region gate enable                1    714.1    307.5  clk_root_buf/Y           235.6    71.6   39.5   39.5      0     0
    clk_tap_steer      clk_tap_egress     region gate enable                1    671.7    357.3  clk_root_buf/Y           231.4    71.6   38.5   38.5      0     0
    clk_tap_band       clk_tap_ingress    region gate enable                1    767.1    226.9  clk_root_buf/Y           225.3    72.1   40.4   41.2      0     0
    clk_tap_ingress    clk_tap_ingress    region gate enable                3    725.4    124.9  clk_tap_ingress_buf/Y    169.0    88.8   30.4   30.5      0     0
    clk_tap_steer      clk_tap_ingress    region gate enable                1    571.2    422.9  clk_root_buf/Y           231.4    72.1   38.6   38.6      0     0
    clk_tap_band       clk_tap_steer      region gate enable                1    815.9    232.7  clk_root_buf/Y           224.3    69.7   39.7   39.7      0     0
    clk_tap_ingress    clk_tap_steer      region gate enable                1    735.4    264.8  clk_root_buf/Y           222.1    69.7   39.2   41.7      0     0
    clk_tap_steer      clk_tap_steer      region gate enable                1    584.8    240.6  u_clocks/u_steer_gate/u_icg/CLK   157.9     0.0   21.2   21.2      0     0
    u_slice0           clk_tap_steer      region gate enable                1    700.2    322.4  clk_root_buf/Y           258.4    69.7   47.1   47.1      0     0
    u_slice1           clk_tap_steer      region gate enable                1    678.4    343.9  clk_root_buf/Y           256.8    69.7   46.9   46.9      0     0
    u_slice2           clk_tap_steer      region gate enable                1    679.3    337.9  clk_root_buf/Y           257.8    69.7   47.0   47.0      0     0
    u_slice3           clk_tap_steer      region gate enable                1    657.4    354.7  clk_root_buf/Y           257.4    69.7   47.0   47.0      0     0
    clk_tap_band       u_slice0           slice root gate enable            1    897.6    146.2  clk_root_buf/Y           234.8   194.8   55.8   55.8      0     3
    clk_tap_steer      u_slice0           slice root gate enable            1    872.4    155.3  clk_root_buf/Y           221.5   155.0   50.2   51.4      0     0
    u_slice0           u_slice0           slice root gate enable            8    649.3    102.0  u_slice0/u_window/u_credit_gate/u_icg/CLK    53.6     0.0    8.0   40.1      0     0
    u_slice1           u_slice0           slice root gate enable            1    807.1    129.7  clk_root_buf/Y           238.9   203.9   58.6   59.9      0     1
    u_slice2           u_slice0           slice root gate enable            1    752.0    205.3  clk_root_buf/Y           241.3   203.9   59.1   59.2      0     0
    clk_tap_band       u_slice1           slice root gate enable            1    939.1    106.2  clk_root_buf/Y           233.0   193.1   56.3   56.3      0     3
    clk_tap_steer      u_slice1           slice root gate enable            1    838.2    185.9  clk_root_buf/Y           225.3   153.3   50.8   50.8      0     0
    u_slice0           u_slice1           slice root gate enable            1    803.9    131.6  clk_root_buf/Y           240.6   202.3   58.6   59.9      0     1
    u_slice1           u_slice1           slice root gate enable            8    649.3    102.0  u_slice1/u_window/u_credit_gate/u_icg/CLK    53.6     0.0    8.0   40.1      0     0
    u_slice3           u_slice1           slice root gate enable            1    750.3    199.8  clk_root_buf/Y           239.5   202.3   58.5   58.9      0     0
    clk_tap_band       u_slice2           slice root gate enable            1    911.9    132.7  clk_root_buf/Y           231.9   194.2   55.9   55.9      0     3
    clk_tap_steer      u_slice2           slice root gate enable            1    878.1    156.4  clk_root_buf/Y           219.1   154.4   49.7   49.7      0     2
    u_slice0           u_slice2           slice root gate enable            1    762.8    200.7  clk_root_buf/Y           241.8   203.3   59.1   59.1      0     0
    u_slice2           u_slice2           slice root gate enable            8    649.3    102.0  u_slice2/u_window/u_credit_gate/u_icg/CLK    53.6     0.0    8.0   40.1      0     0
    u_slice3           u_slice2           slice root gate enable            1    806.4    131.5  clk_root_buf/Y           239.5   203.3   58.6   59.9      0     1
    clk_tap_band       u_slice3           slice root gate enable            1    921.6    123.8  clk_root_buf/Y           228.1   193.7   55.4   55.4      0     3
    clk_tap_steer      u_slice3           slice root gate enable            1    848.9    189.3  clk_root_buf/Y           222.4   154.0   50.2   50.2      0     0
    u_slice1           u_slice3           slice root gate enable            1    749.1    203.7  clk_root_buf/Y           240.2   202.9   58.8   58.9      0     0
    u_slice2           u_slice3           slice root gate enable            1    805.3    133.4  clk_root_buf/Y           240.0   202.9   58.6   59.9      0     1
    u_slice3           u_slice3           slice root gate enable            8    649.3    102.0  u_slice3/u_window/u_credit_gate/u_icg/CLK    53.6     0.0    8.0   40.1      0     0
    u_slice1           u_slice0           slice to slice over eph_         16    890.1     69.9  clk_root_buf/Y           238.9   259.0   66.8   68.0      0    89
    u_slice0           u_slice1           slice to slice over eph_         16    886.8     71.8  clk_root_buf/Y           240.6   257.3   66.8   68.0      0    89
    u_slice3           u_slice2           slice to slice over eph_         16    889.3     71.8  clk_root_buf/Y           239.5   258.4   66.8   68.0      0    89
    u_slice2           u_slice3           slice to slice over eph_         16    888.3     73.6  clk_root_buf/Y           240.0   257.9   66.8   68.0      0    89
    u_slice2           u_slice0           slice to slice over epv_          8    836.4    152.1  clk_root_buf/Y           241.3   259.1   67.3   67.4      0    31
    u_slice3           u_slice1           slice to slice over epv_          8    834.7    146.4  clk_root_buf/Y           239.5   257.6   66.7   67.1      0    31
    u_slice0           u_slice2           slice to slice over epv_          8    847.1    150.1  clk_root_buf/Y           241.8   258.2   67.2   67.4      0    31
    u_slice1           u_slice3           slice to slice over epv_          8    833.5    147.4  clk_root_buf/Y           240.2   258.1   67.0   67.1      0    31
    u_slice0           clk_tap_band       slice to top                    864    583.9     28.1  clk_root_buf/Y           259.6   232.0   65.7   72.4      0     0
    u_slice1           clk_tap_band       slice to top                    864    632.9     23.5  clk_root_buf/Y           257.6   240.2   68.1   73.3      4     0
    u_slice2           clk_tap_band       slice to top                    864    604.4     24.4  clk_root_buf/Y           259.6   235.5   66.9   71.7      0     0
    u_slice3           clk_tap_band       slice to top                    864    684.8     15.5  clk_root_buf/Y           258.2   244.8   68.8   72.9      2     0
    u_slice0           clk_tap_ingress    slice to top                      2    931.5     66.7  clk_root_buf/Y           267.3   238.9   61.5   61.5      0     0
    u_slice1           clk_tap_ingress    slice to top                      1    858.2    172.9  clk_root_buf/Y           266.7   235.1   61.1   61.1      0     0
    u_slice2           clk_tap_ingress    slice to top                      2    936.0     69.9  clk_root_buf/Y           266.6   237.6   61.2   61.2      0     0
    u_slice3           clk_tap_ingress    slice to top                      1    869.1    165.8  clk_root_buf/Y           267.4   233.5   61.0   61.0      0     0
    u_slice0           clk_tap_steer      slice to top                      6    829.6     78.9  clk_root_buf/Y           262.3   221.0   67.8   68.9      0     0
    u_slice1           clk_tap_steer      slice to top                      7    807.7     73.0  clk_root_buf/Y           260.6   225.4   68.4   69.5      0     0
    u_slice2           clk_tap_steer      slice to top                      6    808.7     57.3  clk_root_buf/Y           261.7   228.7   69.5   69.5      0     0
    u_slice3           clk_tap_steer      slice to top                      7    786.7     99.2  clk_root_buf/Y           261.3   224.0   68.1   68.9      0     0
    u_slice0           u_slice0           slice, same tap                4607    483.9      9.4  u_slice0/clkbuf_1_0__f_clk_pin/Y   129.7   158.7   41.6   51.5      0   879
    u_slice1           u_slice1           slice, same tap                4607    483.9      9.4  u_slice1/clkbuf_1_0__f_clk_pin/Y   129.7   158.7   41.6   51.5      0   879
    u_slice2           u_slice2           slice, same tap                4607    483.9      9.4  u_slice2/clkbuf_1_0__f_clk_pin/Y   129.7   158.7   41.6   51.5      0   879
    u_slice3           u_slice3           slice, same tap                4607    483.9      9.4  u_slice3/clkbuf_1_0__f_clk_pin/Y   129.7   158.7   41.6   51.5      0   879
    clk_tap_egress     clk_tap_band       top tap to top tap               26    710.6     84.8  clk_root_buf/Y           231.8   229.6   62.7   64.7      0     0
    clk_tap_ingress    clk_tap_band       top tap to top tap              275    467.2     26.6  clk_root_buf/Y           221.8   231.2   62.7   64.0      0     0
    clk_tap_steer      clk_tap_band       top tap to top tap              543    406.2     13.5  clk_root_buf/Y           229.4   225.8   58.9   62.9     11     0
    clk_tap_band       clk_tap_egress     top tap to top tap              197    461.7      7.6  clk_root_buf/Y           243.4   240.2   66.7   66.7     32     0
    clk_tap_ingress    clk_tap_egress     top tap to top tap              100    601.2    128.3  clk_root_buf/Y           233.6   148.2   47.8   62.1      0     0
    clk_tap_steer      clk_tap_egress     top tap to top tap                6    786.6    210.5  clk_root_buf/Y           231.4   240.4   61.0   61.0      0     0
    clk_tap_band       clk_tap_ingress    top tap to top tap              490    648.6     42.6  clk_root_buf/Y           232.3   229.1   62.1   62.7    106     0
    clk_tap_steer      clk_tap_ingress    top tap to top tap              505    591.8     15.4  clk_root_buf/Y           222.5   222.5   61.8   63.4    108     0
    clk_tap_band       clk_tap_steer      top tap to top tap             1248    673.4     17.3  clk_root_buf/Y           222.8   223.3   61.0   62.2      9     0
    clk_tap_ingress    clk_tap_steer      top tap to top tap             1252    403.0     15.6  clk_root_buf/Y           222.4   220.7   61.4   63.4      3     0
    clk_tap_band       u_slice0           top to slice                     46    848.6     70.9  clk_root_buf/Y           226.1   267.4   63.3   67.3      0   290
    clk_tap_steer      u_slice0           top to slice                     71    745.4     46.0  clk_root_buf/Y           223.6   238.5   63.8   64.5      0   118
    clk_tap_band       u_slice1           top to slice                     46    825.1     47.3  clk_root_buf/Y           233.0   266.7   63.7   67.1      0   290
    clk_tap_steer      u_slice1           top to slice                     71    697.1     51.6  clk_root_buf/Y           225.6   233.4   63.4   64.2      0   118
    clk_tap_band       u_slice2           top to slice                     46    847.9     72.4  clk_root_buf/Y           231.9   267.7   63.3   67.3      0   290
    clk_tap_steer      u_slice2           top to slice                     71    864.6     43.3  clk_root_buf/Y           223.5   236.2   63.4   63.7      0   118
    clk_tap_band       u_slice3           top to slice                     46    834.2     63.7  clk_root_buf/Y           228.1   267.3   62.8   67.2      0   290
    clk_tap_steer      u_slice3           top to slice                     71    801.2     52.2  clk_root_buf/Y           222.7   232.7   62.4   64.3      0   118
    clk_tap_band       clk_tap_band       top, same tap                  3480    512.8      8.2  clkbuf_3_6_0_band_clk/Y    52.3    56.8   17.1   43.0    266     0
    clk_tap_egress     clk_tap_egress     top, same tap                   452    670.1     10.3  clkbuf_1_0__f_egress_clk/Y    27.7    31.4    9.8   25.6     52     0
    clk_tap_ingress    clk_tap_ingress    top, same tap                   542    423.8     10.4  clkbuf_0_u_ingress0/clk_capture/Y    28.7    29.0    9.8   45.2    215     0
    clk_tap_steer      clk_tap_steer      top, same tap                  1272    522.2     10.3  clkbuf_3_2__f_steer_clk/Y    29.8    32.7   10.4   41.0     68     0
