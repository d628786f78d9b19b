# Last setup and hold round on the routed slice, run by the flow after detailed
# routing. Hold repair before routing works on estimated wires.
source $::env(TOE_ROOT)/flow/toe_slice/setup.tcl
eco_rounds $::all_args
eco_port_buffers $::all_args {eph_in* epv_in*}
