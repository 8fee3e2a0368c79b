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

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
