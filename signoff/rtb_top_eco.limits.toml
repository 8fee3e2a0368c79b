# Woolpack-RTB top, ECO revision: the base top's limits, with the ECO's longer event route and north-edge egress budgets.
kind = "block"
kit = "asap7"
cells = 24000                   # twice the top's own planned 12,000: a ceiling, not a target

[limits]
ir_drop_pct = 2.0               # the top's share of the 3% static drop; each slice has the other 1%

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111               # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0                # register ring, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface. Each is in force in its mode only.
[[timing.port]]
name = ["in0_*", "in1_*", "in2_*", "in3_*"]
modes = ["func"]
input_ns = [0.0, 0.445]         # ingress, tready included
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ev_*"]
modes = ["func"]
input_ns = [0.0, 0.611]         # event link, credits included: the ECO's longer event route
output_ns = [0.0, 0.611]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.445]         # egress tready
output_ns = [0.0, 0.556]        # egress outputs on the north edge

[[timing.port]]
name = ["rf0_*", "rf1_*", "rf2_*", "rf3_*"]
modes = ["func"]
input_ns = [0.0, 0.445]         # refetch, ready included
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]           # register ring, on ring_clk
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]         # every port in scan shift, of the 10 ns shift clock
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power.macro_mw]
fakeram7_256x32 = 1.0

[[goal]]
figure = "bench_slice_gbps"     # FIGURE slice_gbps: the lowest slice's sustained ingress rate in the workload
min = 115.0

[[goal]]
figure = "bench_event_mps"      # FIGURE event_mps: events accepted per microsecond on the event link in the workload
min = 899.0
