# toe_top: macros, port environment, allowances and inserted logic of both grades

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macro/fakeram7_64x28.sv"]

# The hardened slice, with the views of its routed database
[[macro]]
name = "toe_slice"
lef = "$slice/abstract/toe_slice.lef"
gds = "$slice/results/asap7/toe_slice/base/6_final.gds"
lib = { slow = "$slice/abstract/toe_slice_slow.lib", typical = "$slice/abstract/toe_slice_typical.lib", fast = "$slice/abstract/toe_slice_fast.lib" }

# Registers that synthesis replaced by a constant
[[retimed]]
registers = ["u_ingress1.skid_data[63]", "u_ingress1.skid_data[127]", "packet_data[127]", "i2_data[95]"]
reason = "each holds the lane bit of a lane-1 descriptor, which the top takes from the port, so every load writes 1 into it and synthesis replaces the register by that constant; the registers that it feeds rest on the random runs"

# Inputs that the engine does not read, and one constant output bit
[[allow]]
what = "unread_input"
names = ["ig0_data[16]", "ig0_data[17]", "ig0_data[18]", "ig0_data[19]", "ig0_data[20]", "ig0_data[21]", "ig0_data[22]", "ig0_data[23]", "ig0_data[24]", "ig0_data[25]", "ig0_data[26]", "ig0_data[27]", "ig0_data[28]", "ig0_data[29]", "ig0_data[30]", "ig0_data[31]", "ig1_data[28]", "ig1_data[29]", "ig1_data[30]", "ig1_data[31]"]
reason = "the sequence field is ignored at ingress, and on ig1_ its bits 27:16 carry only a configuration packet's rule row (Kastelruth-TOE interface, Descriptor and Configuration packets)"

[[allow]]
what = "unread_input"
names = ["ig0_data[63]", "ig1_data[63]"]
reason = "bit 63 of a descriptor is its lane, which the top takes from the port it arrives on (Kastelruth-TOE interface, Descriptor)"

[[allow]]
what = "constant_output"
names = ["eg0_data[63]", "eg1_data[63]"]
reason = "a descriptor leaves on the egress port of its lane, so bit 63 of each egress port is that lane's number (Kastelruth-TOE interface, Descriptor)"

# Lockup latches where a scan chain passes from one clock tap to the next,
# placed by the flow's scan stitching
[[allow]]
what = "latch"
names = ["scan_lockup_0_0", "scan_lockup_2_1", "scan_lockup_5_2"]
reason = "each holds the last bit of a chain's part on one tap for half a cycle, so that shift does not race where the chain moves to a tap with another insertion delay"

# Scan chains are stitched by the flow after placement; the RTL declares the ports and ties the outputs low.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after global placement"

# Port environment of the engine
[[timing.port]]
name = "*"
input_pct = [0, 45]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# The reset pin, asynchronous by the Kastelruth-TOE interface (Reset). Test mode takes it
# straight to every flop, so that entry comes first in the shift mode.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "with scan_mode high the reset goes from the pin to every flop, so that all of them can be scanned, and the tester holds it steady while the chains shift"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asserted at once and released through the two-flop synchroniser, whose output alone resets the engine"
