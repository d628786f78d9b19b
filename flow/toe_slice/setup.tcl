# toe_slice settings for every hook

namespace eval toe {
  variable site_width 0.054
  variable row_height 0.270
  variable utilization 0.54
  # The engine's die is die_ratio tall to wide. The slice's core is shaped
  # so that two slices, the top's 7 um channel and its band come to that ratio
  # (derived in the specification, Floorplan). The band is what the top's size
  # step gave on the routed slice of closure 1 (build/r9): it follows from the
  # top's cells, not from the slice, and moves by a row when they change.
  variable die_ratio 1.40
  variable top_channel 7.0
  variable top_band 58.05
  variable core_margin 1.08
  variable halo_x 8.0
  variable halo_y 2.0
  variable queue_sram fakeregfile_128x64
  variable rule_sram fakeram7_64x28
  variable chains 8
  variable scan_strip 5.4
  variable lockup_cell DLLx1_ASAP7_75t_L
  # Setup and hold margin of the timing round on the routed database, ps
  variable eco_margin 10.0
  # Setup margin of the repair after the tree at the 950 MHz grade, ps, which
  # is the only repair that may swap to SLVT. It holds what the wires take: the
  # grade's first slice route lost 31.7 ps from the tree's estimate to the
  # extracted wires. An SLVT cell that keeps this margin as LVT goes back.
  variable slvt_setup_margin 40.0
  # Setup margin of the grade's repair on the global route, ps: detailed
  # routing took 18.4 ps from that estimate in the grade's fourth slice route
  # and 20.3 ps in the fifth, which kept only 1.6 ps. The margin leaves room
  # for a route at another thread count.
  variable slvt_route_margin 45.0
  # Hold margin of the same repair, ps: detailed routing took 8.4 ps of hold
  # from the global route's estimate in the fifth slice route and 8.5 ps in
  # the grade's first top route, which left 1.6 and 1.5 ps.
  variable grade_hold_margin 20.0
  variable pin_layer M5
  # The clock pin sits this far from the core's centre toward the band. The
  # H-tree's leaves to the slices then come out as long as those to the top's
  # outer taps, which stand at the die's edge (71 um against 93 from the centre).
  variable clock_pin_offset 22.0
  # First cell behind the clock pin, the top's tap cell
  variable pin_clock_cell BUFx24_ASAP7_75t_L
  # SRAM clock buffers hang this many levels below the root of their tree
  variable sram_clock_depth 1
  variable sram_clock_buffer BUFx12_ASAP7_75t_L
}

foreach library {floorplan pins scan clock eco} {
  source $::env(TOE_ROOT)/flow/lib/$library.tcl
}
source $::env(TOE_ROOT)/flow/toe_slice/floorplan.tcl
