# Sign-off of the top level, with the four slices as hardened blocks.
include = "signoff/rtb_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rtb_top/1_synth.v"
odb = "build/rtb_top/6_final.odb"
gds = "build/rtb_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rtb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rtb_top.shift.sdc"]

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
