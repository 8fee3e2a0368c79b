# Sign-off of the top's ECO revision: egress on the north edge and the revision's port budgets, on the base's routed top.
include = "signoff/rtb_top_eco.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rtb_top/1_synth.v"
odb = "build/rtb_top_eco/6_final.odb"
gds = "build/rtb_top_eco/6_final.gds"

# The base's functional constraints, then the revision's budgets
[[mode]]
name = "func"
sdc = ["flow/rtb_top.func.sdc", "flow/rtb_top_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rtb_top.shift.sdc"]

# Held from the base's final database: the logic, the clock trees, the
# outline and every pin but the egress pins
[frozen]
start = "build/rtb_top/6_final.odb"
keep = ["ports", "logic", "clock_tree", "outline", "pins", "pin_order"]
except = ["eg_*"]
reason = "the revision moves every egress pin from the east edge to the north edge, in the same order (the chip's packet builder stands north of the block)"

[[macro]]
name = "rtb_slice"
lef = "build/rtb_slice/abstract/rtb_slice.lef"
gds = "build/rtb_slice/6_final.gds"
lib = { slow = "build/rtb_slice/abstract/rtb_slice_ss.lib", typical = "build/rtb_slice/abstract/rtb_slice_tt.lib", fast = "build/rtb_slice/abstract/rtb_slice_ff.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched by location in the layout"

[[allow]]
what = "unread_input"
names = ["ev_data[176]", "ev_data[177]", "ev_data[178]", "ev_data[179]", "ev_data[180]", "ev_data[181]", "ev_data[182]", "ev_data[183]", "ev_data[184]", "ev_data[185]", "ev_data[186]", "ev_data[187]", "ev_data[188]", "ev_data[189]", "ev_data[190]", "ev_data[191]", "ev_data[192]", "ev_data[193]", "ev_data[194]", "ev_data[195]", "ev_data[196]", "ev_data[197]", "ev_data[198]", "ev_data[199]", "ev_data[200]", "ev_data[201]", "ev_data[202]", "ev_data[203]", "ev_data[204]", "ev_data[205]", "ev_data[206]", "ev_data[207]", "ev_data[208]", "ev_data[209]", "ev_data[210]", "ev_data[211]", "ev_data[212]", "ev_data[213]", "ev_data[214]", "ev_data[215]", "ev_data[216]", "ev_data[217]", "ev_data[218]", "ev_data[219]", "ev_data[220]", "ev_data[221]", "ev_data[222]", "ev_data[223]", "ev_data[224]", "ev_data[225]", "ev_data[226]", "ev_data[227]", "ev_data[228]", "ev_data[229]", "ev_data[230]", "ev_data[231]", "ev_data[232]", "ev_data[233]", "ev_data[234]", "ev_data[235]", "ev_data[236]", "ev_data[237]", "ev_data[238]", "ev_data[239]"]
reason = "the event's third SACK block (bits 239:176) is not kept while SACK_BLOCKS is 2, as the interface specification says (Pair state and event handling)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, synchronised inside the block"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_en is a plain input in shift mode, so the resets reach the same two-flop synchronisers u_reset.u_core_sync and u_reset.u_ring_sync as in functional mode; the tester holds both resets inactive while it shifts"

# Ring node handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_ring_node.ack"]
reason = "four-phase handshake of the ring node. req (ring_clk) enters the core through u_req_sync and ack (clk) returns through u_ack_sync, both two-flop synchronisers. Outside a reset, each side holds its level until it sees the other side answer through its own synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready"]
reason = "core_ready is a level from the reset controller that changes only at the end of the reset sweep or when the core is reset again, and the ring samples it through the two-flop synchroniser u_ring_node.u_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_addr", "u_ring_node.ring_wdata", "u_ring_node.ring_write"]
to = ["creq_addr", "creq_wdata", "creq_write"]
reason = "the request fields are loaded on ring_clk only while the node is idle, at least one ring cycle before req rises, and are not reloaded until req has fallen and the node is idle again. The core captures them once, on the first cycle it sees the synchronised req high. After a ring reset in the middle of a handshake the fields can reload one ring cycle (10 ns) after req falls, while the core still sees the old req for at most three clk cycles (3.3 ns), so the fields hold whenever it captures them, and the abort flag drops that access"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_rdata", "u_ring_node.core_error"]
to = ["u_ring_node.resp_rdata", "u_ring_node.resp_error"]
reason = "the core loads its read data and error on the edge that raises ack and keeps them until its next access, which cannot start before req has fallen. The ring captures them once, on the first ring cycle it sees the synchronised ack high while req is high"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
# power sources: generated by scripts/power_sources.py from the grid stage's bump list, do not edit
sources.VDD = [["M9", 8.125, 21.638], ["M9", 8.125, 27.888], ["M9", 14.375, 21.638], ["M9", 14.375, 27.888], ["M9", 8.125, 71.638], ["M9", 8.125, 77.888], ["M9", 14.375, 71.638], ["M9", 14.375, 77.888], ["M9", 8.125, 121.638], ["M9", 8.125, 127.888], ["M9", 14.375, 121.638], ["M9", 14.375, 127.888], ["M9", 8.125, 171.638], ["M9", 8.125, 177.888], ["M9", 14.375, 171.638], ["M9", 14.375, 177.888], ["M9", 8.125, 221.638], ["M9", 8.125, 227.888], ["M9", 14.375, 221.638], ["M9", 14.375, 227.888], ["M9", 8.125, 271.638], ["M9", 8.125, 277.888], ["M9", 14.375, 271.638], ["M9", 14.375, 277.888], ["M9", 8.125, 321.638], ["M9", 8.125, 327.888], ["M9", 14.375, 321.638], ["M9", 14.375, 327.888], ["M9", 51.875, 21.638], ["M9", 51.875, 27.888], ["M9", 58.125, 21.638], ["M9", 58.125, 27.888], ["M9", 64.375, 21.638], ["M9", 64.375, 27.888], ["M9", 51.875, 71.638], ["M9", 51.875, 77.888], ["M9", 58.125, 71.638], ["M9", 58.125, 77.888], ["M9", 64.375, 71.638], ["M9", 64.375, 77.888], ["M9", 51.875, 121.638], ["M9", 51.875, 127.888], ["M9", 58.125, 121.638], ["M9", 58.125, 127.888], ["M9", 64.375, 121.638], ["M9", 64.375, 127.888], ["M9", 51.875, 171.638], ["M9", 51.875, 177.888], ["M9", 58.125, 171.638], ["M9", 58.125, 177.888], ["M9", 64.375, 171.638], ["M9", 64.375, 177.888], ["M9", 51.875, 221.638], ["M9", 51.875, 227.888], ["M9", 58.125, 221.638], ["M9", 58.125, 227.888], ["M9", 64.375, 221.638], ["M9", 64.375, 227.888], ["M9", 51.875, 271.638], ["M9", 51.875, 277.888], ["M9", 58.125, 271.638], ["M9", 58.125, 277.888], ["M9", 64.375, 271.638], ["M9", 64.375, 277.888], ["M9", 51.875, 321.638], ["M9", 51.875, 327.888], ["M9", 58.125, 321.638], ["M9", 58.125, 327.888], ["M9", 64.375, 321.638], ["M9", 64.375, 327.888], ["M9", 101.875, 21.638], ["M9", 101.875, 27.888], ["M9", 108.125, 21.638], ["M9", 108.125, 27.888], ["M9", 114.375, 21.638], ["M9", 114.375, 27.888], ["M9", 101.875, 71.638], ["M9", 101.875, 77.888], ["M9", 108.125, 71.638], ["M9", 108.125, 77.888], ["M9", 114.375, 71.638], ["M9", 114.375, 77.888], ["M9", 101.875, 121.638], ["M9", 101.875, 127.888], ["M9", 108.125, 121.638], ["M9", 108.125, 127.888], ["M9", 114.375, 121.638], ["M9", 114.375, 127.888], ["M9", 101.875, 171.638], ["M9", 101.875, 177.888], ["M9", 108.125, 171.638], ["M9", 108.125, 177.888], ["M9", 114.375, 171.638], ["M9", 114.375, 177.888], ["M9", 101.875, 221.638], ["M9", 101.875, 227.888], ["M9", 108.125, 221.638], ["M9", 108.125, 227.888], ["M9", 114.375, 221.638], ["M9", 114.375, 227.888], ["M9", 101.875, 271.638], ["M9", 101.875, 277.888], ["M9", 108.125, 271.638], ["M9", 108.125, 277.888], ["M9", 114.375, 271.638], ["M9", 114.375, 277.888], ["M9", 101.875, 321.638], ["M9", 101.875, 327.888], ["M9", 108.125, 321.638], ["M9", 108.125, 327.888], ["M9", 114.375, 321.638], ["M9", 114.375, 327.888], ["M9", 151.875, 21.638], ["M9", 151.875, 27.888], ["M9", 158.125, 21.638], ["M9", 158.125, 27.888], ["M9", 164.375, 21.638], ["M9", 164.375, 27.888], ["M9", 151.875, 71.638], ["M9", 151.875, 77.888], ["M9", 158.125, 71.638], ["M9", 158.125, 77.888], ["M9", 164.375, 71.638], ["M9", 164.375, 77.888], ["M9", 151.875, 121.638], ["M9", 151.875, 127.888], ["M9", 158.125, 121.638], ["M9", 158.125, 127.888], ["M9", 164.375, 121.638], ["M9", 164.375, 127.888], ["M9", 151.875, 171.638], ["M9", 151.875, 177.888], ["M9", 158.125, 171.638], ["M9", 158.125, 177.888], ["M9", 164.375, 171.638], ["M9", 164.375, 177.888], ["M9", 151.875, 221.638], ["M9", 151.875, 227.888], ["M9", 158.125, 221.638], ["M9", 158.125, 227.888], ["M9", 164.375, 221.638], ["M9", 164.375, 227.888], ["M9", 151.875, 271.638], ["M9", 151.875, 277.888], ["M9", 158.125, 271.638], ["M9", 158.125, 277.888], ["M9", 164.375, 271.638], ["M9", 164.375, 277.888], ["M9", 151.875, 321.638], ["M9", 151.875, 327.888], ["M9", 158.125, 321.638], ["M9", 158.125, 327.888], ["M9", 164.375, 321.638], ["M9", 164.375, 327.888], ["M9", 201.875, 21.638], ["M9", 201.875, 27.888], ["M9", 208.125, 21.638], ["M9", 208.125, 27.888], ["M9", 214.375, 21.638], ["M9", 214.375, 27.888], ["M9", 201.875, 71.638], ["M9", 201.875, 77.888], ["M9", 208.125, 71.638], ["M9", 208.125, 77.888], ["M9", 214.375, 71.638], ["M9", 214.375, 77.888], ["M9", 201.875, 121.638], ["M9", 201.875, 127.888], ["M9", 208.125, 121.638], ["M9", 208.125, 127.888], ["M9", 214.375, 121.638], ["M9", 214.375, 127.888], ["M9", 201.875, 171.638], ["M9", 201.875, 177.888], ["M9", 208.125, 171.638], ["M9", 208.125, 177.888], ["M9", 214.375, 171.638], ["M9", 214.375, 177.888], ["M9", 201.875, 221.638], ["M9", 201.875, 227.888], ["M9", 208.125, 221.638], ["M9", 208.125, 227.888], ["M9", 214.375, 221.638], ["M9", 214.375, 227.888], ["M9", 201.875, 271.638], ["M9", 201.875, 277.888], ["M9", 208.125, 271.638], ["M9", 208.125, 277.888], ["M9", 214.375, 271.638], ["M9", 214.375, 277.888], ["M9", 201.875, 321.638], ["M9", 201.875, 327.888], ["M9", 208.125, 321.638], ["M9", 208.125, 327.888], ["M9", 214.375, 321.638], ["M9", 214.375, 327.888], ["M9", 251.875, 21.638], ["M9", 251.875, 27.888], ["M9", 258.125, 21.638], ["M9", 258.125, 27.888], ["M9", 264.375, 21.638], ["M9", 264.375, 27.888], ["M9", 251.875, 71.638], ["M9", 251.875, 77.888], ["M9", 258.125, 71.638], ["M9", 258.125, 77.888], ["M9", 264.375, 71.638], ["M9", 264.375, 77.888], ["M9", 251.875, 121.638], ["M9", 251.875, 127.888], ["M9", 258.125, 121.638], ["M9", 258.125, 127.888], ["M9", 264.375, 121.638], ["M9", 264.375, 127.888], ["M9", 251.875, 171.638], ["M9", 251.875, 177.888], ["M9", 258.125, 171.638], ["M9", 258.125, 177.888], ["M9", 264.375, 171.638], ["M9", 264.375, 177.888], ["M9", 251.875, 221.638], ["M9", 251.875, 227.888], ["M9", 258.125, 221.638], ["M9", 258.125, 227.888], ["M9", 264.375, 221.638], ["M9", 264.375, 227.888], ["M9", 251.875, 271.638], ["M9", 251.875, 277.888], ["M9", 258.125, 271.638], ["M9", 258.125, 277.888], ["M9", 264.375, 271.638], ["M9", 264.375, 277.888], ["M9", 251.875, 321.638], ["M9", 251.875, 327.888], ["M9", 258.125, 321.638], ["M9", 258.125, 327.888], ["M9", 264.375, 321.638], ["M9", 264.375, 327.888]]
sources.VSS = [["M9", 23.750, 49.763], ["M9", 23.750, 56.013], ["M9", 30.000, 49.763], ["M9", 30.000, 56.013], ["M9", 36.250, 49.763], ["M9", 36.250, 56.013], ["M9", 23.750, 99.763], ["M9", 23.750, 106.013], ["M9", 30.000, 99.763], ["M9", 30.000, 106.013], ["M9", 36.250, 99.763], ["M9", 36.250, 106.013], ["M9", 23.750, 149.763], ["M9", 23.750, 156.013], ["M9", 30.000, 149.763], ["M9", 30.000, 156.013], ["M9", 36.250, 149.763], ["M9", 36.250, 156.013], ["M9", 23.750, 199.763], ["M9", 23.750, 206.013], ["M9", 30.000, 199.763], ["M9", 30.000, 206.013], ["M9", 36.250, 199.763], ["M9", 36.250, 206.013], ["M9", 23.750, 249.763], ["M9", 23.750, 256.013], ["M9", 30.000, 249.763], ["M9", 30.000, 256.013], ["M9", 36.250, 249.763], ["M9", 36.250, 256.013], ["M9", 23.750, 299.763], ["M9", 23.750, 306.013], ["M9", 30.000, 299.763], ["M9", 30.000, 306.013], ["M9", 36.250, 299.763], ["M9", 36.250, 306.013], ["M9", 23.750, 349.763], ["M9", 23.750, 356.013], ["M9", 30.000, 349.763], ["M9", 30.000, 356.013], ["M9", 36.250, 349.763], ["M9", 36.250, 356.013], ["M9", 73.750, 49.763], ["M9", 73.750, 56.013], ["M9", 80.000, 49.763], ["M9", 80.000, 56.013], ["M9", 86.250, 49.763], ["M9", 86.250, 56.013], ["M9", 73.750, 99.763], ["M9", 73.750, 106.013], ["M9", 80.000, 99.763], ["M9", 80.000, 106.013], ["M9", 86.250, 99.763], ["M9", 86.250, 106.013], ["M9", 73.750, 149.763], ["M9", 73.750, 156.013], ["M9", 80.000, 149.763], ["M9", 80.000, 156.013], ["M9", 86.250, 149.763], ["M9", 86.250, 156.013], ["M9", 73.750, 199.763], ["M9", 73.750, 206.013], ["M9", 80.000, 199.763], ["M9", 80.000, 206.013], ["M9", 86.250, 199.763], ["M9", 86.250, 206.013], ["M9", 73.750, 249.763], ["M9", 73.750, 256.013], ["M9", 80.000, 249.763], ["M9", 80.000, 256.013], ["M9", 86.250, 249.763], ["M9", 86.250, 256.013], ["M9", 73.750, 299.763], ["M9", 73.750, 306.013], ["M9", 80.000, 299.763], ["M9", 80.000, 306.013], ["M9", 86.250, 299.763], ["M9", 86.250, 306.013], ["M9", 73.750, 349.763], ["M9", 73.750, 356.013], ["M9", 80.000, 349.763], ["M9", 80.000, 356.013], ["M9", 86.250, 349.763], ["M9", 86.250, 356.013], ["M9", 123.750, 49.763], ["M9", 123.750, 56.013], ["M9", 130.000, 49.763], ["M9", 130.000, 56.013], ["M9", 136.250, 49.763], ["M9", 136.250, 56.013], ["M9", 123.750, 99.763], ["M9", 123.750, 106.013], ["M9", 130.000, 99.763], ["M9", 130.000, 106.013], ["M9", 136.250, 99.763], ["M9", 136.250, 106.013], ["M9", 123.750, 149.763], ["M9", 123.750, 156.013], ["M9", 130.000, 149.763], ["M9", 130.000, 156.013], ["M9", 136.250, 149.763], ["M9", 136.250, 156.013], ["M9", 123.750, 199.763], ["M9", 123.750, 206.013], ["M9", 130.000, 199.763], ["M9", 130.000, 206.013], ["M9", 136.250, 199.763], ["M9", 136.250, 206.013], ["M9", 123.750, 249.763], ["M9", 123.750, 256.013], ["M9", 130.000, 249.763], ["M9", 130.000, 256.013], ["M9", 136.250, 249.763], ["M9", 136.250, 256.013], ["M9", 123.750, 299.763], ["M9", 123.750, 306.013], ["M9", 130.000, 299.763], ["M9", 130.000, 306.013], ["M9", 136.250, 299.763], ["M9", 136.250, 306.013], ["M9", 123.750, 349.763], ["M9", 123.750, 356.013], ["M9", 130.000, 349.763], ["M9", 130.000, 356.013], ["M9", 136.250, 349.763], ["M9", 136.250, 356.013], ["M9", 173.750, 49.763], ["M9", 173.750, 56.013], ["M9", 180.000, 49.763], ["M9", 180.000, 56.013], ["M9", 186.250, 49.763], ["M9", 186.250, 56.013], ["M9", 173.750, 99.763], ["M9", 173.750, 106.013], ["M9", 180.000, 99.763], ["M9", 180.000, 106.013], ["M9", 186.250, 99.763], ["M9", 186.250, 106.013], ["M9", 173.750, 149.763], ["M9", 173.750, 156.013], ["M9", 180.000, 149.763], ["M9", 180.000, 156.013], ["M9", 186.250, 149.763], ["M9", 186.250, 156.013], ["M9", 173.750, 199.763], ["M9", 173.750, 206.013], ["M9", 180.000, 199.763], ["M9", 180.000, 206.013], ["M9", 186.250, 199.763], ["M9", 186.250, 206.013], ["M9", 173.750, 249.763], ["M9", 173.750, 256.013], ["M9", 180.000, 249.763], ["M9", 180.000, 256.013], ["M9", 186.250, 249.763], ["M9", 186.250, 256.013], ["M9", 173.750, 299.763], ["M9", 173.750, 306.013], ["M9", 180.000, 299.763], ["M9", 180.000, 306.013], ["M9", 186.250, 299.763], ["M9", 186.250, 306.013], ["M9", 173.750, 349.763], ["M9", 173.750, 356.013], ["M9", 180.000, 349.763], ["M9", 180.000, 356.013], ["M9", 186.250, 349.763], ["M9", 186.250, 356.013], ["M9", 223.750, 49.763], ["M9", 223.750, 56.013], ["M9", 230.000, 49.763], ["M9", 230.000, 56.013], ["M9", 236.250, 49.763], ["M9", 236.250, 56.013], ["M9", 223.750, 99.763], ["M9", 223.750, 106.013], ["M9", 230.000, 99.763], ["M9", 230.000, 106.013], ["M9", 236.250, 99.763], ["M9", 236.250, 106.013], ["M9", 223.750, 149.763], ["M9", 223.750, 156.013], ["M9", 230.000, 149.763], ["M9", 230.000, 156.013], ["M9", 236.250, 149.763], ["M9", 236.250, 156.013], ["M9", 223.750, 199.763], ["M9", 223.750, 206.013], ["M9", 230.000, 199.763], ["M9", 230.000, 206.013], ["M9", 236.250, 199.763], ["M9", 236.250, 206.013], ["M9", 223.750, 249.763], ["M9", 223.750, 256.013], ["M9", 230.000, 249.763], ["M9", 230.000, 256.013], ["M9", 236.250, 249.763], ["M9", 236.250, 256.013], ["M9", 223.750, 299.763], ["M9", 223.750, 306.013], ["M9", 230.000, 299.763], ["M9", 230.000, 306.013], ["M9", 236.250, 299.763], ["M9", 236.250, 306.013], ["M9", 223.750, 349.763], ["M9", 223.750, 356.013], ["M9", 230.000, 349.763], ["M9", 230.000, 356.013], ["M9", 236.250, 349.763], ["M9", 236.250, 356.013], ["M9", 273.750, 49.763], ["M9", 273.750, 56.013], ["M9", 280.000, 49.763], ["M9", 280.000, 56.013], ["M9", 286.250, 49.763], ["M9", 286.250, 56.013], ["M9", 273.750, 99.763], ["M9", 273.750, 106.013], ["M9", 280.000, 99.763], ["M9", 280.000, 106.013], ["M9", 286.250, 99.763], ["M9", 286.250, 106.013], ["M9", 273.750, 149.763], ["M9", 273.750, 156.013], ["M9", 280.000, 149.763], ["M9", 280.000, 156.013], ["M9", 286.250, 149.763], ["M9", 286.250, 156.013], ["M9", 273.750, 199.763], ["M9", 273.750, 206.013], ["M9", 280.000, 199.763], ["M9", 280.000, 206.013], ["M9", 286.250, 199.763], ["M9", 286.250, 206.013], ["M9", 273.750, 249.763], ["M9", 273.750, 256.013], ["M9", 280.000, 249.763], ["M9", 280.000, 256.013], ["M9", 286.250, 249.763], ["M9", 286.250, 256.013], ["M9", 273.750, 299.763], ["M9", 273.750, 306.013], ["M9", 280.000, 299.763], ["M9", 280.000, 306.013], ["M9", 286.250, 299.763], ["M9", 286.250, 306.013], ["M9", 273.750, 349.763], ["M9", 273.750, 356.013], ["M9", 280.000, 349.763], ["M9", 280.000, 356.013], ["M9", 286.250, 349.763], ["M9", 286.250, 356.013]]
# end of generated power sources
