# rtb_slice settings, by stage of the flow

# Synthesis
set synth_top rtb_slice
set synth_blackboxes {}
# Sklansky adders in place of Yosys's Brent-Kung: the slice's worst path at
# synthesis went from -694 to -483 ps, for 0.5% more cell area
set synth_options {-noabc -extra-map +/choices/sklansky.v}
set synth_abc_delay 1111
set synth_abc_load 3.898
set synth_gate_min_flops 4

# Constraints
set sdc_func flow/rtb_slice.func.sdc
set sdc_shift flow/rtb_slice.shift.sdc

# Outline, at a starting utilization of 53%. The synthesis of the complete
# RTL gave 6311.35 um2 of standard cells and 4915.68 um2 of macros (two
# 256x128, two 256x64, three 64x64 register files), 11227.03 um2 in all,
# so the core needs 11227.03 / 0.53 = 21183 um2. Keeping the plan's aspect
# ratio of 118:140 gives 133.62 x 158.56 um, rounded to 2474 sites by 587
# rows: 133.596 x 158.49 um = 21173.6 um2, which starts at 53.0%.
set core_width 133.596
set core_height 158.49
set core_margin 1.08
set target_utilization 0.53

# Macros: master, its copies in name order, lower-left corner in the core
# in um, orientation. Ring and descriptor macros stand on the west and north
# edges with their pins facing east into the logic. The scoreboard pairs
# stand near the east edge at its south end, pins facing west to the updater.
set macro_halo 2.0
set macro_slots [list \
  [list fakeram_256x128 0 0.0 [expr {$core_height - 84.0}] MY] \
  [list fakeram_256x64 0 0.0 [expr {$core_height - 130.0}] MY] \
  [list fakeram_256x128 1 31.0 [expr {$core_height - 84.0}] MY] \
  [list fakeram_256x64 1 62.0 [expr {$core_height - 42.0}] MY] \
  [list fakeregfile_64x64 0 [expr {$core_width - 52.0}] 0.0 R0] \
  [list fakeregfile_64x64 1 [expr {$core_width - 52.0}] 32.0 R0] \
  [list fakeregfile_64x64 2 [expr {$core_width - 34.0}] 0.0 R0] \
]

# Pins by edge. The spine group runs along the east edge from its south
# end, nearest the hub, to 150 um. Clustered in the south 60 um, the four
# slices' 2,300 spine wires overflowed the top's global route at the slice
# edges beside the hub (see the top placement record). Each entry: edge,
# start and end along it in um, patterns.
set pin_groups [list \
  [list top 0.0 $core_width {in_* rf_*}] \
  [list right 0.0 150.0 {ev_* crd_* rpl_* tmr_* reg_* clk rst_n slice_id* scan_*}] \
]
# Spine-edge pins on M4 only. In the slices mirrored top to bottom, M4 and
# M6 pins cannot both land on the top's tracks (their offsets differ by
# 4 nm in a 16 nm period), and the top's router found no path to M6 pins
# 8 nm off track.
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5}
set pin_spacing_tracks 4

# Routing
set routing_layers M2-M6
set routing_layer_max M6
set supply_pin_layer M6

# Taps
set tap_distance 25

# Placement. Scan flops, the clock tree and repair add about 30% to the
# cell area after global placement. At a density of 0.60 the busiest 10 um
# bins reached 85 to 100% by the tree stage, and detailed routing had
# 21,000 violations after 100 minutes of its first pass.
set place_density 0.50

# Scan
set scan_chains 4
