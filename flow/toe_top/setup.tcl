# toe_top settings for every hook

namespace eval toe {
  variable site_width 0.054
  variable row_height 0.270
  variable utilization 0.55
  variable core_margin 1.08
  variable halo_x 4.0
  variable halo_y 2.0
  # Narrower than two keep-outs, so the channel between slice columns holds no rows
  variable channel 7.0
  # Shortest row between two SRAM keep-outs that still gets tap cells
  variable shortest_row 15.0
  variable slice toe_slice
  variable table_sram fakeregfile_128x64
  variable chains 6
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
  # routing took 18.4 ps from that estimate in the grade's fourth slice route.
  # The grade's first top route gained 12.2 ps there (+28.7 to +40.9 ps).
  variable slvt_route_margin 30.0
  # Hold margin of the same repair, ps: detailed routing took 8.5 ps of hold
  # from the global route's estimate in the grade's first top route and 8.4 ps
  # in the fifth slice route, which left 1.5 and 1.6 ps.
  variable grade_hold_margin 20.0
  variable pin_layer M5
  # Region gates, sized up from the wrapper's ICGx1 by the H-tree script
  variable region_gate_cell ICGx4_ASAP7_75t_R
}

foreach library {floorplan pins scan clock eco} {
  source $::env(TOE_ROOT)/flow/lib/$library.tcl
}
source $::env(TOE_ROOT)/flow/toe_top/floorplan.tcl
