Runs
====

One row per flow run that decided something. WNS, TNS and hold are in ps, at placement with ideal clocks
and estimated wires unless the stage says otherwise (slow corner for setup, worst corner for hold). Routed
rows give the sign-off figures where a sign-off run exists. Overflow is global routing's, DRC the detailed
router's final count. Area is the standard-cell area. The SRAM views are typical only, so every figure here
is an estimate.

======================  ===========  =====  =======  =====  ========  ======  ========  =======================================================================
run                     stage        WNS    TNS      hold   overflow  DRC     area um2  record
======================  ===========  =====  =======  =====  ========  ======  ========  =======================================================================
slice depth counts      synthesis    --     --       --     --        --      --        `depth <depth.rst>`_
slice place 1 (W=8)     placement    -309   -42,437  --     --        --      --        `slice place 1 <slice-place-1.rst>`_
slice place 2 (W=8)     placement    -30.1  -631.8   -20.0  --        --      5,905     `slice place 2 <slice-place-2.rst>`_
top place 1             placement    +18.3  0        +6.7   --        --      4,615     `top place 1 <top-place-1.rst>`_
slice place 3 (W=6)     placement    +22.3  0        -20.0  --        --      4,412     `slice place 3 <slice-place-3.rst>`_
top place 2             placement    +24.6  0        +1.8   --        --      4,721     `top place 2 <top-place-2.rst>`_
CI flow 1 (W=6)         global pl.   --     --       --     --        --      --        `CI flow 1 <ci-flow-1.rst>`_
slice place 4 (W=6)     placement    +39.6  0        -20.2  --        --      4,451     `slice place 4 <slice-place-4.rst>`_
slice route 1 (r1, r2)  global rt.   --     --       --     671       --      --        `slice route 1 <slice-route-1.rst>`_
slice route 2 (r4)      sign-off     -0.9   -0.9     +4.8   0         0       4,664     `slice route 2 <slice-route-2.rst>`_, `sign-off <slice-signoff-1.rst>`__
top route 1 (r4)        sign-off     +4.6   0        +3.9   0         0       4,954     `top route 1 <top-route-1.rst>`_, `sign-off <top-signoff-1.rst>`__
top taps 1 (5 trials)   clock tree   --     --       --     --        --      --        `top taps 1 <top-taps-1.rst>`_
slice route 3 (r6, r7)  sign-off     +4.6   0        +10.5  0         0       4,684     `slice route 3 <slice-route-3.rst>`_, `sign-off <slice-signoff-2.rst>`__
top route 2 (r7)        sign-off     +15.9  0        +10.2  0         0       4,983     `top route 2 <top-route-2.rst>`_, `sign-off <top-signoff-2.rst>`__
project scripts 2       flat timing  +4.6   0        +6.9   --        --      --        `project scripts 2 <metrics-2.rst>`_
slice route 4 (r8)      sign-off     -2.5   -2.5     +9.7   0         0       4,745     `slice route 4 <slice-route-4.rst>`_
top route 3 (r8)        sign-off     +41.8  0        +4.5   0         16,458  5,006     `top route 3 <top-route-3.rst>`_
project scripts 3       flat timing  -2.6   --       -0.05  --        --      --        `project scripts 3 <top-route-3.rst>`_
slice route 5 (r9)      sign-off     +6.1   0        +9.9   0         0       4,745     `slice route 5 <slice-route-5.rst>`_, `closure 1 <closure-1.rst>`_
top route 4 (r9)        sign-off     +39.8  0        -14.6  0         0       5,015     `top route 4 <top-route-4.rst>`_, `closure 1 <closure-1.rst>`_
project scripts 4       flat timing  +6.1   --       -4.8   --        --      --        `closure 1 <closure-1.rst>`_
slice route 6 (r10)     sign-off     +13.5  0        +7.0   0         0       4,744     `closure 2 <closure-2.rst>`_
top route 5 (r10)       sign-off     +39.1  0        +7.6   0         0       4,997     `closure 2 <closure-2.rst>`_
project scripts 5       flat timing  +13.5  --       +7.6   --        --      --        `closure 2 <closure-2.rst>`_
release 1.0, slice      sign-off     +13.5  0        +7.0   0         0       4,744     `release 1.0 <release-1.0.rst>`_
release 1.0, top        sign-off     +39.1  0        +7.6   0         0       4,997     `release 1.0 <release-1.0.rst>`__
release 1.0, scripts    flat timing  +13.5  --       +7.6   --        --      --        `release 1.0 <release-1.0.rst>`__
950: slice place 1      placement    -4.5   -5.2     -20.2  --        --      4,520     `grade place 1 <grade-place-1.rst>`_
950: top place 1        placement    -76.7  -36,993  +1.6   --        --      4,799     `grade place 1 <grade-place-1.rst>`__
950: slice route 1      sign-off     +1.6   0        +2.0   0         0       4,794     `grade slice route 1 <grade-slice-route-1.rst>`_, `sign-off <grade-slice-signoff-1.rst>`__
1.1 try 1, 850 slice    sign-off     +13.5  0        +7.0   0         0       4,744     `release 1.1 try 1 <release-1.1-try-1.rst>`_
1.1 try 1, 850 top      sign-off     +39.1  0        +7.6   0         0       4,997     `release 1.1 try 1 <release-1.1-try-1.rst>`__
950: 1.1 try 1, slice   sign-off     +12.8  0        +13.2  0         0       4,950     `release 1.1 try 1 <release-1.1-try-1.rst>`__
950: 1.1 try 1, top     sign-off     +13.8  0        +6.1   0         0       5,333     `release 1.1 try 1 <release-1.1-try-1.rst>`__
950: 1.1 try 1, flat    flat timing  +12.8  --       +7.4   --        --      --        `release 1.1 try 1 <release-1.1-try-1.rst>`__
repairs 1, slice        sign-off     +3.2   0        +7.5   0         0       4,704     `repairs 1 <repairs-1.rst>`_
repairs 1, top          sign-off     +28.4  0        +5.8   0         0       5,089     `repairs 1 <repairs-1.rst>`__
repairs 1, scripts      flat timing  +10.5  --       +5.8   --        --      --        `repairs 1 <repairs-1.rst>`__
repairs 2, top trial    placement    -14.3  -30.5    -11.0  --        --      4,868     `repairs 2 <repairs-2.rst>`_
repairs 2, slice        sign-off     +0.9   0        +7.5   0         0       4,704     `repairs 2 <repairs-2.rst>`__
repairs 2, top          sign-off     +25.8  0        +8.5   0         0       5,122     `repairs 2 <repairs-2.rst>`__
repairs 2, scripts      flat timing  +10.5  --       +7.5   --        --      --        `repairs 2 <repairs-2.rst>`__
repairs 3, top c7ba850  placement    -27.8  -143.3   -12.9  --        --      4,857     `repairs 3 <repairs-3.rst>`_
repairs 3, top d1757cb  placement    +32.3  0        -12.5  --        --      4,865     `repairs 3 <repairs-3.rst>`__
repairs 3, slice        sign-off     +0.9   0        +7.5   0         0       4,704     `repairs 3 <repairs-3.rst>`__
repairs 3, top (fails)  sign-off     +22.5  0        +2.1   0         0       5,112     `repairs 3 <repairs-3.rst>`__
repairs 3, scripts      flat timing  +10.5  --       +6.7   --        --      --        `repairs 3 <repairs-3.rst>`__
repairs 3, top trial    sign-off     +46.9  0        +1.3   0         0       5,144     `repairs 3 <repairs-3.rst>`__
repairs 4, top trial    sign-off     --     --       -2.3   0         0       --        `repairs 4 <repairs-4.rst>`_
repairs 4, trial flat   flat timing  +10.5  --       -2.3   --        --      --        `repairs 4 <repairs-4.rst>`__
repairs 4, slice        sign-off     +0.9   0        +7.5   0         0       4,704     `repairs 4 <repairs-4.rst>`__
repairs 4, top (fails)  sign-off     +61.4  0        -2.3   0         0       5,134     `repairs 4 <repairs-4.rst>`__
repairs 4, scripts      flat timing  +10.5  --       -2.3   --        --      --        `repairs 4 <repairs-4.rst>`__
======================  ===========  =====  =======  =====  ========  ======  ========  =======================================================================
