# rtb_top ECO revision, functional mode: read after flow/rtb_top.func.sdc (ps)

# The revision's port budgets replace the base's maximum delays. The
# minimum delays and every other constraint stay as the base gives them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Event link and credit lanes, over the longer event route
set_input_delay {*}$outside -max 611 [get_ports {ev_valid ev_data*}]
set_output_delay {*}$outside -max 611 [get_ports {ev_ready ev_credit_valid* ev_credit_data*}]

# Egress outputs on the north edge
set_output_delay {*}$outside -max 556 [get_ports {eg_tvalid eg_tdata* eg_tkeep* eg_tlast eg_tuser*}]
