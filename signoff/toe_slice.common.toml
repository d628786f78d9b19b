# toe_slice: macros, allowances and inserted logic of both grades

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macro/fakeram7_64x28.sv"]

# Ports that the slice does not read
[[allow]]
what = "unread_input"
names = ["epv_in[8]", "epv_in[9]", "epv_in[10]", "epv_in[11]", "epv_in[12]", "epv_in[13]", "epv_in[14]", "epv_in[15]"]
reason = "the upper byte of the vertical link is the diagonal slice's epoch, which also arrives on eph_in and is read there (Kastelruth-TOE interface, toe_slice ports)"

[[allow]]
what = "unread_input"
names = ["st_drained[0]", "scan_mode"]
reason = "st_drained[0] is the slice's own drained flag, which the slice forms itself; the slice takes its reset already synchronised, so test mode changes nothing inside it"

# Scan chains are stitched by the flow after placement; the RTL declares the ports and ties the outputs low.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after global placement"
