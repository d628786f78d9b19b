Slice cell counts against the window depth
==========================================

``WINDOW_DEPTH`` sets the depth of each class window, and the dependency and age matrix grows with the
square of the four windows' total. We synthesised the slice at three depths with the project's ORFS
settings (``CORNER=WC``, LVT, hierarchical, ``-noabc``, empty adder map) and
``VERILOG_TOP_PARAMS="WINDOW_DEPTH n"``. The counts are Yosys's total cells, the five SRAMs included.

=====  =====================  =====================
depth  RTL of 20:31 UTC       RTL of 20:36 UTC
=====  =====================  =====================
6      32,404                 36,941
7      --                     42,301
8      43,436                 46,980
10     52,018                 --
=====  =====================  =====================

The two columns differ because the slice RTL was being changed for timing between the runs (registered
compare results in the window). No depth in the accepted range of 6 to 10 comes near the planned 27,000,
so we chose 6, the nearest, and made it the default. The window logic dominates: at depth 8 the window
module held 37,802 of the 46,980 cells, the epoch unit 3,642, the stamp span unit 1,340, each queue 802
and the rule table 303.

The top's own logic came to 33,037 cells at synthesis against its planned 13,000. The eight staging FIFOs
take 11,992 of them and the four steering FIFOs 6,364, because both are flop arrays with a write port per
lane. Neither level was padded or cut to reach a count.
