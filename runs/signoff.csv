name,figure,value
rtb_slice,bench_event_mps,900.09
rtb_slice,bench_full_end_ns,7260.9
rtb_slice,bench_full_start_ns,2150.3
rtb_slice,bench_idle_end_ns,12607.1
rtb_slice,bench_idle_start_ns,7496.5
rtb_slice,bench_slice_gbps,115.21
rtb_slice,cell_area_um2,8830.06
rtb_slice,core_area_um2,21173.6
rtb_slice,die_area_um2,21809.2
rtb_slice,excepted_endpoints,0
rtb_slice,exceptions,1
rtb_slice,hold_slack_ns,0.006383
rtb_slice,period_ns,1.111
rtb_slice,power_mw,57.8174
rtb_slice,setup_slack_ns,0.006495
rtb_slice,synth_cells,44074
rtb_slice,timed_endpoints,64900
rtb_slice,wire_length_um,456992
rtb_top,bench_event_mps,900.09
rtb_top,bench_full_end_ns,7260.9
rtb_top,bench_full_start_ns,2150.3
rtb_top,bench_idle_end_ns,12607.1
rtb_top,bench_idle_start_ns,7496.5
rtb_top,bench_slice_gbps,115.21
rtb_top,cell_area_um2,3615.23
rtb_top,core_area_um2,106582
rtb_top,die_area_um2,106893
rtb_top,excepted_endpoints,284
rtb_top,exceptions,29
rtb_top,hold_slack_ns,-0.006163
rtb_top,max_delays_ns,11.111
rtb_top,period_ns,1.111
rtb_top,power_mw,238.213
rtb_top,setup_slack_ns,0.003934
rtb_top,synth_cells,13654
rtb_top,timed_endpoints,29311
rtb_top,wire_length_um,568344
