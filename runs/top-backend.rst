Top routability and clock tree
==============================

With each slice's spine pins spread along 150 um of its spine edge and the
slice event word cut to 174 bits (review finding 17), the top was placed
again at the same 53% spine (16.416 um by 331.452 um, starting utilization
52.9% from the outline's synthesis figure of 2,176.53 um2 of cells and
702.24 um2 of macros). The slice views came from the slice's placed and
then its clock-tree database, not from a routed slice.

.. list-table:: Global routing trials on the top's placement
   :header-rows: 1

   * - run
     - change
     - overflow
   * - top-place-1
     - pins clustered in 60 um, 238-bit event word, 5 rounds
     - 40,911 (M6 31,043)
   * - top-place-2
     - pins along 150 um, 174-bit event word, 5 rounds
     - 17,503 (M6 17,231)
   * - top-place-2
     - the same placement, 30 rounds
     - 0
   * - top-place-2
     - M6 adjustment 0.3, 5 rounds
     - 0
   * - top-place-2
     - M6 adjustment 0.5, 5 rounds
     - 69,275
   * - top-place-3 to 5
     - 30 rounds in the flow
     - 0 (M2 24%, M6 12%, M7 16% used)

The 17,503 of top-place-2 came from a single 2D edge of zero capacity at
the south-west slice's corner with the channel (``ev_data[36]``), left
over after five rounds. Layer assignment then put the band buses on M6.
Thirty rounds clear it, so the flow uses thirty. The first placement
could not be judged the same way (30 rounds had not finished after 32
minutes), so its overflow is taken as real congestion that the pin spread
and the shorter event word removed.

Three placement fixes came with it: the spine's rows end at the bands
(legalisation had put 44 output registers in band rows across the spine),
port buffers stand only on the ingress and refetch ready ports (buffering
every port put about 2,000 cells in the windows), and the mirrored south
slices sit 4 nm lower so that their M4 pins are on track (pin access
failed on ``u_slice2/clk`` and ``u_slice3/clk`` with DRT-0073 at 1 to 4 nm
off track).

Run top-cts-1 (on the slice's clock-tree view) stitched two chains (4,361
flops on ``clk``, 162 on ``ring_clk``) and built the tree. The top's tree
measures the gap between the slices' registers and its own and adds
``BUFx12`` stages at its root to close it (five here).

.. code-block:: text

   slow corner                       arrival (ps)
   slice clock pins                  259 to 260
   slice registers (pin + view)      about 582
   top registers on clk              594 to 675
   after repair: setup WNS -145.5, TNS -1,403; hold +8.1; 1,220 hold buffers

The worst setup paths are ``rf0_valid`` and ``rf1_valid``: the north
slices' refetch valid runs about 370 um south over the slices to its
pins, against the top's 55 ps share of that budget, which the flow cannot
close. The slices' clock pins are reached at 259 ps against the plan's
220 ps, and the top's own registers at up to 675 ps, over the 595 ps
insertion limit. A global route on the tree-stage database left one
unresolved 2D edge at the west slice edge (6,078 of M6 overflow).

Not run yet: detailed routing, fill, extraction, GDS and sign-off of the
top.


Run top-1: the top on into detailed routing
-------------------------------------------

Run top-1 took the top from synthesis into detailed routing on views of
slice-9's tree-stage database (slice clock pin to registers 401 ps), with
the 320 ps slew limit on the whole design, a repeater halfway along each
east ingress lane, and a second repair on the second global route's
parasitics.

.. code-block:: text

   stage                    setup WNS   setup TNS    hold WNS (fast)
   tree, after repair       -102.4      -9,216       +8.3
   second global route      -130.1      -5,797       -18.6
   repair on that route     -122.9      -106,651     +0.4

Global routing had no overflow (M7 16.2%, M2 30.0%). Two kinds of path
miss. The east slices' ingress valid (``in1_tvalid``, ``in3_tvalid``)
arrives at the slice pin 230 ps after its top pin, across up to 280 um of
the north band, where the plan allowed 55 ps:

.. code-block:: text

   in1_tvalid (in)                        1027.2 v   445 ps budget at the port
   in1_repeater210_0/Y (BUFx12f)          1246.7 v   three buffers, 107 ps slew
   u_slice1/in_tvalid (rtb_slice)         1254.2 v
   library setup time (slice view)        -102.3
   slack                                  -122.9

Inside the slice that input drives the enables of the ingress unit's fine
clock gates through a ``NAND2x1`` with 173 ps of slew. The slice meets its
500 ps budget with 75 ps to spare, so its repair never touched the path.
The plan's die-side budget therefore moves to 650 ps for the slice (see
the slice routing record, run slice-10). The other misses (TNS -106,651)
are ``scan_en`` to the clock gates' ``SE`` pins, which the flow times at
the functional period because it leaves ``scan_en`` free. Sign-off holds
``scan_en`` at 0 in the functional mode and times shift at 10 ns, so
these paths miss only in the flow's own view.

Detailed routing ran on three threads beside the slice's. Its first pass
stood at 11,554 violations when 30% done, after 38 minutes, and the run
was stopped. The spine's 5 um bins held 88 to 98% of their area in cells,
the same packing as in the slice, so the top's legalisations now keep the
same padding (run top-2).


Run top-2: padding in the spine
-------------------------------

Run top-2 used views of slice-10's tree-stage database (its die-side
inputs timed at 650 ps), and legalised the spine with the slice's site of
padding. The ingress paths now pass: ``in1_tvalid`` reaches the slice pin
with +25.4 ps after the tree, since the slice's setup at that pin fell from
102.3 to 10.8 ps. The padding itself did not work at the top. The hub could
not take the tree's 1,235 hold buffers (DPL-0036) until the fallback
legalisation was let reach 400 rows along the spine, and the second
global route then overflowed and detoured the slices' clock:

.. code-block:: text

   stage                  slice clock pin   setup WNS (SS)   hold WNS (FF)   overflow
   tree, after repair     197 ps            -113.0           +4.4
   second global route    303 ps            -153.2           -74.1           6

The hold repair on that route stopped when eight resized refetch
repeaters no longer fitted their channel window (DPL-0036 inside
``repair_timing``), so top-2 ended without a global-route database. The
top's legalisation is back to top-1's, without padding, and the worst
setup path is now the north slices' refetch bus (``rf1_valid``, -153 ps at
the second global route), whose three repeaters drive 31 to 35 fF of M7
each across the slices.


Run top-3: the top on the routed slice's views
----------------------------------------------

Run top-3 took the top from synthesis on views of the routed slice-10b
(``6_final.odb`` and its extracted SPEF, one corner a session), with the
flow's setup check from ``scan_en`` dropped, since sign-off holds that
port constant in both modes and repair had spent itself on the clock
gates' SE pins in top-1. Global and detailed routing are now stages of
their own (``5_grt.odb``, ``5_route.odb``).

.. code-block:: text

   stage                    setup WNS (SS)   TNS       hold WNS (FF)   slice clock pin
   tree, after repair       -93.7            -4,808    +9.1            201 ps
   global route             -4.6             -7.8      -19.1           179 ps
   repair on second route   -53.3            -89.5     -0.2            184 ps

The tree took 918 hold buffers (1,220 in top-1) and global routing had no
overflow (M2 31.5%, M7 16.3%). The worst paths are the north slices'
refetch outputs: three repeaters carry ``rf1_valid`` from the slice pin
to the south edge in 357 ps (43, 154 and 158 ps), two of the hops each
crossing a slice where no repeater can stand, and the slice's own part
took up its 650 ps budget. The slice now keeps 276 ps for those outputs
(800 ps outside), from slice-11 on.

Detailed routing of top-3 ran into the same wall as top-1. On eight
threads beside the slice's routing its first pass took 84 minutes and
ended at 31,020 violations (M3 short and spacing errors most, in the spine
and hub), and its second pass stood at 10% after 25 more minutes. It was
restarted on ten threads with a database written after every pass, and
stopped in its second pass at the session's deadline. The first pass's
database (``drt_iter0.odb``) went through the ECO, finish and GDS stages
so that the top has a GDS and a sign-off run on record, with what that
routing is worth:

.. code-block:: text

   ECO on drt_iter0.odb     before          after
   setup WNS (SS)           -104.8 ps       -56.0 ps
   hold WNS (FF)            -31.3 ps        -31.3 ps
   swaps                    333 drivers for slew, 161 cells for setup
   SLVT share of the top    11.6% after the ECO

The sign-off run on it (``signoff run signoff/rtb_top.toml -j 6
--record``) passed lock, size, design, constrained, exceptions, sdc and
bench, and placement, grid, structure, equivalence, parasitics, corners,
antenna, power, IR drop, gate-level simulation of the final netlist and
the RTL check had nothing left under their pending rows. It
found 1,205 shorts, thousands of routing-rule errors, 299 slew misses at
the output ports, port skew of 80.6 ps at ``u_dispatch.gate_on``, and 86
clock-domain crossings with no entry. Its one large setup miss, -986 ps
on ``scan_in[17]`` to the register ring's first scan flop, came from the
functional constraints, which timed the ring chain's scan pins on
``clk``; they are now on ``ring_clk`` in both modes, not yet run again.
The run was stopped before DRC and the mutant draw had finished (the
mutant draw passes on the RTL in the landing checks).

The spine's routing is the top's open problem. Its 5 um bins hold 88 to
98% cells, the slices' 2,300 spine pins enter a strip 16.4 um wide from
both sides, and padding the cells there (top-2) left no room for the
tree's hold buffers. Whatever the next run does, it must finish the
detailed route on fewer cells or more room in the spine.


Run top-4: the slice's clock scheme at the top
----------------------------------------------

Run top-4 took the top from floorplan on slice-11's views (LEF and one
Liberty view a corner), with the top's tree built the way the slice's is.
In top-3 the tree builder gave each of the 338 fine clock gates a tree of
its own, a root buffer and two leaf buffers under a gate that drove about
13 registers within 4 um:

.. code-block:: text

   top-3, 4_cts.log
   [INFO CTS-0098] Clock net "_12050__clone1"
   [INFO CTS-0099]  Sinks 17
   [INFO CTS-0102]  Path depth 2 - 2

That was 1,014 of the top's 1,204 ``BUFx12`` clock buffers (230 um2, 4%
of the spine), and every other branch was padded to the same depth. Fine
gates now drive their groups of up to 12 registers within 40 um directly,
as ``ICGx4`` gates, the tree builder skips their nets, and balance buffers
then bring each branch to the latest register. A clone's SE pin moves to
the nearest scan-enable leaf.

The first balance went to the timer wheel's macros, which hang below their
gate 166 ps after the latest register, and so delayed every register by
140 ps (1,776 hold buffers). The macros are now left to the step that
moves their gate up the tree:

.. code-block:: text

   tree stage (SS)               top-3       top-4
   top registers                 560-675 ps  465-561 ps
   slice clock pins              201 ps      208 ps
   setup WNS after repair        -93.7 ps    -18.6 ps
   hold buffers                  918         756
   SLVT share                                5.3%

Global routing with a quarter of the M2 and M3 tracks held back, as in
the slice, had not finished its first route after 50 minutes, since the
spine's vertical tracks are nearly all taken near the hub. Counted from
the pins' positions on the placed top, 1,070 nets cross the line at
the channel's south edge. About 260 of them are the north refetch buses over the
slices on M7, which leaves some 810 in the spine, against 1,054 vertical
tracks on M3, M5 and M7 across its 16.4 um, before any is taken for pin
access or power. With every track given to it, the stage took 16 minutes:

.. code-block:: text

   second global route, 5_grt_timing.rpt   setup WNS   TNS     hold WNS (FF)
   top-3                                   -53.3       -89.5   -0.2
   top-4                                   -24.0       -24.0   +5.4
   overflow 0, 19.0% of the routing resources used

Detailed routing of top-4 ran on ten threads, with the slice's scan-enable
ECO on five beside it, and wrote a database after every pass:

.. code-block:: text

   pass   violations   minutes
   0      22,063       23
   1      11,969       31
   2      11,402       18
   3       7,331       28
   4      about 5,400  25     (the router was stopped here)

Top-3's first pass had left 31,020 and its second had not reached a third
of the die in 40 minutes. The violations fall by a third a pass from the
third on, which at 25 minutes a pass would take another three to four
hours, so the fifth pass's database (``drt_iter4.odb``) went on through
the ECO, finish and GDS stages for the sign-off run. The remaining
violations are M3 shorts and spacing and M2 to M4 end-of-line keep-outs,
as in top-3. Sign-off's routing check counted 6,590 on the finished
database: 4,918 in the spine, 3,403 of them in the 40 um level with the
channel where the slices' buses meet the hub, and 1,573 at the west edge's
ingress pins.

The timing ECO (swaps only) took the flow's extracted setup from -86.1 ps
to +4.2 ps and moved 346 drivers to SLVT for slew, leaving 7.3% of the
top's cells SLVT.

The whole sign-off run on it (``signoff run signoff/rtb_top.toml -j 9
--record``, 71 minutes) ended:

.. code-block:: text

   SIGNOFF FAIL rtb_top (not signed off): 21 passed; failed: macros, record;
   open: routing, drc, lvs, slack, clocks, electrical, levels

``macros`` and ``record`` failed only on their pending rows, which had
nothing left under them and are removed: the slice views match the LEF
the layout was made with, and the run wrote the top's figures to
``runs/signoff.csv``. Crossings, placement, grid, structure, design,
equivalence, parasitics, corners, constraints, IR drop, power, the bench,
coverage, gate-level simulation, the RTL check and the mutant draw (29 of
30 and 20 of 20) pass. The open items are those of the unfinished routing:

.. code-block:: text

   check        top-3 (pass 0)                      top-4 (pass 4)
   routing      37,952 markers                      6,590 markers
   lvs          1,205 shorts                        180 shorts
   drc          not finished                        483 markers in 15 rules
   slack        -986 ps setup (constraints),        -6.7 ps setup, 4 endpoints;
                -2.2 ps hold                        -5.1 ps hold, 10 endpoints
   clocks       port skew 80.6 ps, TT slew 321.6    TT slew 222.5 ps, 22 pins
   electrical   299 slew pins, worst 523.7 ps       299 slew pins, worst 514.2 ps

The slew misses are output ports at the channel openings, driven from hub
registers across the channel with no buffer, and the SE pins of the timer
wheel's restart-gate clones: the original gate's SE hangs on a buffer
that repair put into the scan-enable tree (``wire8322``), not on a leaf,
so the tree stage left the clones on that net instead of moving them to a
nearby leaf. ``make
own-checks`` on the same outputs with slice-11: the 18 scan chains shift,
idle power is 9.41% of full load, SLVT 4.89% of cells, skew across levels
87.3 ps at SS (113.2 ps at FF, over 100), insertion 617.4 ps at the
slices' registers (over 595), flat hold +1.5 ps and flat setup -26.8 ps on
``in1_tvalid`` into ``u_slice1``'s clock gates.


Spine crossings on top-4's placement
------------------------------------

``scripts/spine_crossings.tcl`` (a report, not a check) was run on
top-4's placed database (``3_place.odb``, 7 s). It counts the nets whose
pins all lie in the spine (within 3 um of the gap between the west and east
slices) and, for each height in 2 um steps, the nets with pins both above
and below it, each of which needs a vertical wire there on M3, M5 or M7.
At the two channel edges it groups the nets by the register, port or slice
pin that drives them and the one they reach, traced through up to six
gates. The spine runs from x 135.756 to 152.172 um and the channel from
y 180.696 to 190.704 um.

.. code-block:: text

   nets wholly in the spine                      15,191
   crossings, y 160 to 210 um                    660 to 756 (756 at y 172)
   at the channel's south edge                   709
   at the channel's north edge                   about 721

   south edge, by source and sink
   u_dispatch.in_data -> slices' s_ev_data       172  (event word to both pairs)
   u_egress.half_beat -> eg_tdata, tuser, tkeep  128 + 51 + 16
   timer wheel (cmp_pair, dec_pair, restart)     60 to 120
   u_regs.slice_index -> cresp_rdata             40
   s_reg_wdata -> slices' reg_wdata              32
   scan                                          16

Most of the crossings follow from the architecture: the 174-bit event
word goes to the dispatch registers of both slice pairs, and the egress
merge takes a half beat from each pair. The egress output registers lie
from y 157 to 219 um (median 184), with the south pairs' half beats at
96 to 185 um and the north pairs' at 212 to 272 um, so the merge straddles
the channel; since one half beat (208 wires) must cross each edge however
the merge is placed, keeping the final stage next to the channel would save
some 30 to 50 crossings at the north edge, not more. The timer wheel's
macros stand at both ends of the spine (y 32 to 74 and 296 to 338 um),
which sends its compare and restart nets the whole length of the hub.
The 32 ``reg_wdata`` nets reach slice inputs that the slice never reads;
they are a candidate to leave unconnected at the top, which is an RTL
change not yet made.

Against that demand the spine's 16.4 um offer 1,054 vertical tracks
(M3 456, M5 342, M7 256), less the M5 straps (0.12 um at a 5.4 um pitch),
the M7 straps (0.544 um at 10.8 um) and the M2 to M5 via stacks under
them; M8 and up are outside the routing layers. The placed density of the
spine is 50 to 65% from y 70 to 290 um. So the spine is near its vertical
capacity at the channel whatever the placement, which matches where
top-4's detailed route kept its violations.


Run top-5: the top on the signed-off slice's views
--------------------------------------------------

Run top-5 took the top from floorplan with ``make top-gds`` on slice-12's
views (the signed-off slice; LEF and one Liberty view a corner), with the
top's tree taking every clone's SE pin from the nearest scan-enable leaf,
the slices' clock trunk on BUFx16f, and the global-route repair keeping a
20% slew margin. A trial on views of slice-12's tree-stage database, with
the trunk still on BUFx12, was stopped in its second pass (pass 0: 23,274
violations).

.. code-block:: text

   stage (flow's own reports)          setup WNS (SS)   hold WNS (FF)
   tree, after repair                  -10.7 ps         +7.1 ps      698 hold buffers
   second global route                 -56.0 ps         -3.0 ps
   repair on that route                -50.1 ps         +9.6 ps      overflow 0
   ECO on pass 8 (extracted)           -45.4 -> +12.8   -9.5 -> -11.8 ps
   SLVT share of the top               7.2% of 19,222 cells after the ECO

The BUFx16f trunk reached the slices' clock pins at 157 to 161 ps on the
global route (about 190 ps with BUFx12 on the same route), and the slices'
registers at 529 to 532 ps, against the 595 ps insertion limit. It cost
slack on the east ingress valid: ``in1_tvalid`` to ``u_slice1/in_tvalid``
is the worst path after the global route at -50.1 ps, four repeaters over
280 um of the north band (one of them 113.6 ps on a single hop between two
repeater windows). The ECO's swaps closed it.

Detailed routing ran on eight threads beside the slice's sign-off run:

.. code-block:: text

   pass        0       1       2       3      4      5      6      7      8
   violations  23,086  12,558  11,483  7,643  6,875  6,613  6,509  6,357  6,167
   about 11 to 14 minutes a pass

From the fourth pass on it removed only 100 to 250 violations a pass, so
it was stopped after pass 8 and ``drt_iter8.odb`` went on through the ECO,
finish and GDS stages (``flow/eco.tcl``, ``flow/top_finish.tcl``,
``flow/top_gds.py``, run by hand with the same settings as ``make``).
The router's own report after pass 8, sorted by place:

.. code-block:: text

   markers  where
   3,235    the hub at the channel, y 165 to 200 um, across the spine's width
   1,463    the east slices' spine pins beside the timer wheel's macros
   1,154    the west edge's pins in the bands (ingress and credit lanes)
     123    the west edge's pins in the channel (event link)
      99    the east edge's pins (egress)
      93    elsewhere
   by type: end-of-line keep-out 1,951, short 1,847, spacing 1,249,
   end-of-line spacing 622, cut spacing 457

Two of these groups are placement faults rather than congestion, and
they did not shrink from pass 4 to pass 8:

* The wheel's macros stand against the spine's east edge, 10 nm from the
  east slices' spine pins (M4, four tracks apart), so the router must drop
  a via onto each pin beside the macro's M4 blockage. 1,474 markers at
  pass 4 and 1,463 at pass 8 sit on those pins (``s_ev_data``,
  ``s_rpl_user``, ``s_tmr_pair``).
* At the west edge the pin placer packed the ports of each band into
  solid runs on every track: 220 M4 pins 48 nm apart and 288 M6 pins
  64 nm apart in the north band, 308 and 200 in the south band, each pin
  84 nm long. The markers lie within 1.2 um of the edge.

The hub at the channel is the congestion of the spine crossing report
above: 75 to 93% of the area of each 2 um of spine between y 150 and
214 um is taken by cells after the global route, where some 700 nets
cross.

The output ports far from their registers keep their slew misses: on the
global route's parasitics, after the repair with its margin, the ports
``ev_credit_data[113]``, ``eg_tdata[37]`` and ``eg_tdata[109]`` see 383 to
421 ps from an ``INVx2`` whose own output slew is about 250 ps, and
``scan_out[3]`` 328 ps. The repair left these nets unbuffered although
it saw them over the limit; why was not established (the driver's own
slew is under the limit, and the channel and bands take cells only in
their repeater windows). A buffer placed for each such port is the next
fix, not yet written.

The whole sign-off run on top-5's finished database (``signoff run
signoff/rtb_top.toml -j 8 --record``, 2,888 s beside the trial below)
ended:

.. code-block:: text

   SIGNOFF FAIL rtb_top (not signed off): 21 passed; failed: ir, levels;
   open: routing, drc, lvs, slack, clocks, electrical

.. code-block:: text

   check        top-4 (pass 4, slice-11)           top-5 (pass 8, slice-12)
   routing      6,590 markers                      6,095 markers
   lvs          180 shorts                         144 shorts
   drc          483 markers in 15 rules            474 markers (M4.S.2 120, M5.S.2 96)
   slack        setup -6.7 ps, hold -5.1 ps        setup +10.7 ps; hold -10.8 ps at FF
                                                   (ev_data[9], 5 endpoints)
   clocks       TT slew 222.5 ps, 22 pins          TT slew 219.5 ps, 19 pins
   electrical   299 slew pins, worst 514.2 ps      290 slew pins, worst 514.9 ps
   ir           pass (12.2 mW analysed)            2.78% VDD, 2.54% VSS (237.3 mW)
   levels       open (slice run failed)            passes; failed only on its
                                                   pending row, since removed

``levels`` now passes: the slices are views of a signed-off run. With
that, sign-off's power and drop analysis takes in the slices' power
(227.0 mW of the 237.3 mW is in the slices and the wheel's macros), and
the drop from the top's M9 pins to the slices' cells is 19.5 mV, worst
inside ``u_slice2``. The slice's own grid accounts for 0.775% of it in
the slice's run, so the top's M7 to M9 mesh takes about 2%. The clock slew
misses are two leaf nets of the ungated register tree; the builder's
level-3 buffer of one of them stands at y 68 um and drives 13 registers
at y 150 to 222 um. Setup is met at sign-off; hold misses by 10.8 ps on
five event-link inputs to the dispatch registers, which a swap-only ECO
cannot mend. Crossings, placement, grid, structure, design, equivalence,
parasitics, corners, constraints, the bench, coverage (98.0% of lines,
97.6% of branches), gate-level simulation, the RTL check, macros, power,
goals and the mutant draw (29 of 30, control 20 of 20) pass.


Trial top-6: the wheel's macros off the slices' pins, longer top pins
---------------------------------------------------------------------

Trial top-6 repeated top-5 from floorplan on the same synthesis netlist
and slice-12's views with two floorplan changes: the timer wheel's macros
stand 2 um clear of the spine's east edge (x 141.804 um instead of
143.802 um), and the top's pins are 0.4 um long instead of 84 nm. Its
stages ran on seven threads and its detailed routing on eight (top-5 ran
on eight throughout); the routing was restarted once from the global
route's database. It was judged at pass 4 against top-5's report at the
same pass:

.. code-block:: text

   router's report after pass 4                     top-5    top-6
   east slices' pins beside the wheel's macros       1,474        1
   west edge pins in the bands                       1,389    1,171
   west edge pins in the channel                       159      100
   east edge pins                                      107       53
   the hub level with the channel, y 165-200 um      3,582    4,967
   elsewhere                                           164      151
   total                                             6,875    6,443

   passes 0 to 4     top-5: 23,086  12,558  11,483  7,643  6,875
                     top-6: 22,124  12,117  11,509  7,128  6,443

The gap removes the macro cluster outright, and the longer pins take
about a sixth off the band pins. The hub at the channel got worse by
1,385. Its cells there take 79.7% of the area between y 164 and 200 um
after the global route, against 78.3% in top-5 (the macros' gap takes
cell area from the spine's ends), and the router also moves its effort
between regions from pass to pass, so this one trial does not separate
the two causes. Both floorplan changes are now in the flow
(``flow/top_floorplan.tcl``); the trial did not go on to GDS or sign-off.

The hub is therefore what stands between the top and a clean route: at
53% starting utilization the 16.4 um spine is over 75% full of cells
where some 700 nets cross it, and with M7 as the top routing layer there
is nowhere else for those nets to go. Three full attempts (top-3, top-4,
top-5) have missed routing closure for this reason.



Run top-7: the top's flow after top-5
-------------------------------------

Top-7 is the flow's next full run from the floorplan, on the same
synthesis netlist and slice-12's views. Each change below answers a
figure of top-5 or of a trial on the way; every trial was stopped at the
stage named and went no further.

* Floorplan (from trial top-6): the timer wheel's macros 2 um clear of
  the east slices' spine pins, top pins 0.4 um long.
* Power grid: over the slices each net's M7 straps repeat every 5.4 um
  (VDD and VSS alternating every 2.7 um, a macro grid for each side's
  pair of slices), the spine, bands and channels keep 10.8 um; M8 and M9,
  which carry no signals, repeat every 12.5 um for each net (25 um
  before). Top-5's drop analysis put 54 of the 81 mA that a west slice
  draws from VDD through the M6-to-M7 vias within 10 um of the slice's
  middle (``ir/VDD.current.csv``, summed by column), where the M8 straps
  carried up to 4.4 mA each.
* Sign-off's drop analysis is now fed at the grid's bump points (50 um
  pitch on M9), as the plan's power section says; top-5's run fed it
  over every M9 strap (``scripts/power_sources.py``).
* Placement: the top's flops become their scan twins (SDFHx1, 1.35 um
  against 1.08 um) ahead of global placement, so the placer spreads them
  at their final size; SE and SI stay open until the scan stage. After
  global placement about 500 cells lie outside the spine, drawn to the
  ports, 412 of them the inverters between an output register's QN and
  its port; each now moves to the centre of the cells it connects to
  rather than to the nearest point of the spine.
* Output ports: each port more than 100 um from its driver gets a chain
  of BUFx4f at most 150 um apart along its path (BUFx16f up to 200 um
  apart from a slice pin), for the slew misses at the ports (top-5: 290
  pins over 320 ps).
* Clock tree: a leaf buffer whose loads' centre lies more than 20 um
  from it moves to that centre (top-5: a buffer at y 68 um drove
  registers at y 150 to 222 um).
* Hold: the flow sees the event link's minimum input delay 20 ps earlier
  than sign-off (top-5 lost 20 ps of hold on ``ev_data`` between the
  global route and sign-off).
* Global route: a failed legalisation with the unchanged cells held, or
  an incremental route that ends with overflow, falls back to freeing
  every cell or to a full route.

The trials on the way, in order:

.. code-block:: text

   trial                                      stopped at      what it showed
   BUFx12f beside each chain's driver         placement       hub 84-89% of its area at y 176-182 um
   egress chains of BUFx12f 100 um apart      placement       DPL-0036: the channel window overfilled
   25 ps hold margin on every path            global route    first hold repair over 30 min (each
                                                              buffer reroutes its nets)
   four BUFx4f from a slice's scan output     tree            scan_out[5] -87 ps (the slice's scan
                                                              output leaves ~730 ps after its pin)
   last repeater in the nearest window        tree            scan_out[5] end buffer 43 um from its
                                                              port (no rows in the band below the spine)
   top-7a: a second ingress repeater by far   detailed        global route -224.3 ps (rf1_data[15]:
   east-slice pins, chains 100 um apart       route pass 0    repair buffers 45 um off the path in
                                                              full windows); pass 0 24,305 violations
   top-7, first global route                  global route    the incremental route ended with two
                                                              overflowed edges (GRT-0232)

Hub density after placement and after the tree, share of each 2 um of
spine taken by cells whose centre lies in the spine:

.. code-block:: text

   y (um)                  176   178   180   182   184   186   188
   top-5, placed            70    57    72    66    67    62    63
   top-5, after the tree    91    78    91    79    81    78    72
   first trial, placed      89    76    89    84    64    77    78
   top-7a, placed           83    66    73    78    55    64    75
   top-7a, after the tree   94    79    83    87    70    77    82
   top-7, placed            84    66    74    79    55    64    75
   top-7, after the tree    94    79    84    88    70    78    82

The hub is no emptier after the tree than in top-5: the placer still
packs it above its 60% target, and the tree stage adds 10 to 15 points
there (clock buffers, gate copies, hold buffers).


Run top-8: top-7's flow with pinned routing, cut off by a machine change
------------------------------------------------------------------------

Top-8 ran ``make top-gds top-power-sources`` on slice-13's views with
top-7's flow and two further changes: detailed routing pinned to 12
threads and six passes (top-5's router had gained little after its
fifth), and a global-route fallback for legalisation. Its stages ran on
eight threads.

* The first global route stopped with DPL-0036: after the second repair,
  nine refetch repeaters of ``u_slice1`` found no legal site within the
  legaliser's default reach (about 27 um) even with every cell free. The
  repeater windows stand about 44 um apart, so the flow now lets such
  cells move up to 100 um along a band or channel and 60 um across it
  (``detailed_placement -max_displacement {100 60}``) when that last
  attempt fails. The global route then ran to the end (884 s).

.. code-block:: text

   stage (flow's own reports)        setup WNS (SS)                     hold WNS (FF)
   placement                         -181.2 ps (timer wheel flags macro
                                     to dec_expired); rf0/rf1_data
                                     about -90 ps
   tree, after repair                -50.9 ps (scan_out[5]);            +8.7 ps, 861 hold buffers
                                     dec_expired -39.0 ps
   second global route               -111.7 ps, TNS -1,459
   repair on that route              -84.8 ps (rf0_data[42]),           +2.8 ps, overflow 0
                                     TNS -1,005.4

   hub density (share of each 2 um of spine, y in um)
   y                       176   178   180   182   184   186   188
   top-8, placed            71    74    68    68    77    68    63
   top-8, after the tree    78    82    78    76    87    76    72

   detailed routing (12 threads)
   pass        0       1       2       3      4
   violations  25,335  15,079  13,453  9,610  8,882

On the global route the slices' clock pins were reached at 161 to
178 ps, the top's registers at 488.5 to 546.1 ps (mean 526.5 ps) and the
slices' registers at 529 to 546 ps.

The refetch buses decided the global route's slack. In a path report
with the clock propagated and placement parasitics, ``u_slice0``'s pin
``rf_data[42]`` switched 602 ps after the slice's clock pin (slice-13's
view), which the top reaches at about 165 ps, and the top's three BUFx4
repeaters and about 370 um of wire took some 462 ps more. The port may
switch until 631 ps after the registers' mean clock arrival (the period
less 445 ps of outside delay and 35 ps of uncertainty). After the second repair
the worst bus bits also passed through repair buffers that had been
legalised far off their path (``rf1_data[127]`` through buffers at x 148
and x 285 um in the channel, the bus running near x 238 um): the east
channel window at x 238.5 um held 116 refetch repeaters and 115 of
repair's ``wire`` buffers in a channel 10 um tall. The west window had
no such overflow, yet its buses missed too, so the window's room is not
the only cause; the repeaters' strength is the other (top-9 below).

The machine was replaced while the router was in its sixth pass, and
the build was lost with it; the run did not reach the ECO, GDS or
sign-off. Its figures come from the flow's own reports, read while it
ran.


Run top-9: stronger refetch repeaters, no repair buffers on their nets
----------------------------------------------------------------------

Top-9 ran ``make top-gds top-power-sources`` on slice-14's views. Its
stages ran on eight threads and its detailed routing on twelve, beside
slice-14's sign-off run on seven. It was restarted twice, each time from
the stage that a finding changed:

1. Its first placement, with top-8's flow, gave the same figures as
   top-8's (WNS -181.2 ps on the timer wheel's ``dec_expired``, the
   refetch buses near -90 ps, TNS -8,425.8 ps). In the path report of
   ``rf0_data[45]`` (placement parasitics, ideal clocks) the three BUFx4
   took 482 ps from the slice pin to the port, with 250 to 280 ps of
   slew at the second and third repeaters' inputs: each of the first two
   drives some 160 um of M7 over a slice. With the repeaters' masters
   swapped on that database, the worst refetch slack was:

   .. code-block:: text

      north band   channel   south band   worst refetch slack
      BUFx4        BUFx4     BUFx4        -92.8 ps
      BUFx4f       BUFx4f    BUFx4f       -31.5 ps
      BUFx8        BUFx8     BUFx8        -30.8 ps
      BUFx6f       BUFx6f    BUFx4        +6.9 ps
      BUFx6f       BUFx6f    BUFx6f       +11.6 ps
      BUFx12f      BUFx6f    BUFx6f       +22.4 ps
      BUFx12f      BUFx12f   BUFx12f      +32.8 ps

   The flow now plants BUFx12f in the north band and BUFx6f in the
   channel and the south band: the channel window, the fullest, gets
   0.54 um a bit against BUFx4's 0.378 um. Placement then gave the
   buses +20.2 ps and TNS -265.5 ps; the scan outputs of the north-east
   slice came next (``scan_out[5]`` -51.6 ps).
2. Its first global route on that placement ended at -157.6 ps
   (``rf1_data[15]``), TNS -536.5 ps. Repair had put BUFx16f ``wire``
   buffers on the buses' long nets, which run over the slices where no
   row lies, and the legaliser moved them to the nearest rows, at the
   die's east edge up to 45 um off the path: ``rf1_data[15]`` went from
   x 242 um out to x 283 to 287 um and back on both long nets. Of the 260
   bits, 61 ran about 190 um further than their chain's direct length.
   The flow now holds the chains' nets against new buffers in both
   global-route repairs (their repeaters may still be resized), and the
   global route was run again from the tree's database.

.. code-block:: text

   stage (flow's own reports)         setup WNS (SS)                     hold WNS (FF)
   placement                          -181.2 ps (dec_expired, +4.5 ps
                                      after the global route), TNS
                                      -265.5 ps; buses +20.2 ps
   tree, after repair                 -50.9 ps (scan_out[5]), TNS         +8.7 ps, 861 hold buffers
                                      -132.9 ps
   second global route                -120.5 ps, TNS -214.4 ps            -0.5 ps
   repair on that route               -51.3 ps (u_slice1/in_tvalid),      +7.9 ps, overflow 0
                                      one endpoint; rf1_valid +107.9 ps

   hub density (share of each 2 um of spine, y in um)
   y                       176   178   180   182   184   186   188
   top-9, placed            70    72    67    67    75    67    62
   top-9, after the tree    76    80    77    74    86    75    70

The refetch chains now run within 5.4 um of their direct length. The
worst path after the global route is the east ingress valid, as in
top-5: ``in1_tvalid`` to ``u_slice1/in_tvalid`` passes a BUFx16f that
repair put in the band, with a 121.3 ps hop to the planted repeater.
On the global route the slices' clock pins were reached at 157.5 to
166.6 ps and the top's registers at 480.2 to 546.0 ps (mean 527.3 ps);
the global route took 843 s, 0 overflow, 613,145 um of wire.

Detailed routing on twelve threads, six passes as pinned (4,334 s,
17.1 GB peak):

.. code-block:: text

   pass        0       1       2      3      4      5      end
   violations  21,065  10,917  9,796  5,665  4,704  4,356  3,903

   router's report at the end, by place
   markers  where
   2,817    the hub level with the channel, y 165 to 200 um, across the
            spine's width (1,372 of them between y 175 and 180 um)
     900    the west edge's pins in the bands
     106    the west edge's pins in the channel
      52    the east edge's pins
      28    elsewhere
   by type: end-of-line keep-out 1,465, short 1,207, spacing 513,
   cut spacing 386, end-of-line spacing 282

That is 2,264 fewer than top-5 after its ninth pass, in six passes; the
hub level with the channel is what is left, as before. The ECO's threshold
swaps (125 drivers for slew, 29 cells for setup) took the extracted setup
slack from -77.9 to +1.7 ps in the flow's own view; hold there stood at
-6.6 ps. SLVT: 1,167 of 20,652 top cells (5.7%).

The whole sign-off run on top-9's finished database (``signoff run
signoff/rtb_top.toml -j 8 --record``, 2,236 s beside the project's own
checks and the start of top-10 below) ended:

.. code-block:: text

   SIGNOFF FAIL rtb_top (not signed off): 16 passed; failed: gatesim,
   equiv, rtl, structure, crossings, power; open: routing, ir, drc, lvs,
   slack, clocks, electrical

Two flow faults, both new since top-5, account for the six failures:

* Structure: 391 combinational loops and 391 nets with drivers that can
  fight, one for each output port with a repeater chain (top-7's change).
  The chain moved the port to a new last net but left the port's name on
  the driver's net, and the written netlist joins a net to the port of
  the same name: each port then had its old driver and its chain's last
  buffer, and a loop through the chain. Equivalence (383 of 968 outputs
  and 178 registers differ from the synthesised netlist), the RTL
  comparison (the same against the RTL), the gate-level simulation and the
  power run (Verilator: "Wire inputs its own output") fail from it, and
  the drop analysis, which needs the power run, could not run. Renaming
  the nets on top-9's final database and writing the netlist again (a
  look outside the flow, at ``eg_tdata[0]`` only) left that port one
  driver, its chain's last buffer. The flow now gives the port's name to
  the chain's last net.
* Crossings: scan chain 17 ended on ``u_ring_node.u_ready_sync.meta``,
  a synchroniser's first stage, after ``u_ack_sync.meta``, another one.
  The stitcher swapped the last two flops, which served only while one
  of them was no first stage. It now ends each chain on its last flop
  that is none.

The open checks:

.. code-block:: text

   check        top-5 (pass 8, slice-12)           top-9 (six passes, slice-14)
   routing      6,095 markers                      3,835 markers
   lvs          144 shorts                         115 shorts
   drc          474 markers                        682 markers (M4.AUX.3 156, the
                                                   first listed at the west edge)
   slack        setup +10.7 ps; hold -10.8 ps      setup -14.4 ps at SS (u_slice1's
                at FF (ev_data[9], 5 endpoints)    scan_out[3] to scan_out[7], 5 of 986
                                                   port endpoints); hold +1.1 ps at FF
   clocks       TT slew 219.5 ps, 19 pins          TT slew 168.7 ps, 19 pins
                                                   (ev_credit_valid[2] leaf)
   electrical   290 slew pins, worst 514.9 ps      25 slew pins at SS, worst 408.9 ps
                                                   (rf0_repeater12_2/A); 2 pins over
                                                   capacitance (24.65 of 23.04 fF)
   ir           2.78% VDD, 2.54% VSS               not run (no power figure, above)

The output chains took the slew misses from 290 pins to 25. Of the 25,
17 are refetch repeater inputs, now that repair puts no buffer on their
nets: 17 of the 780 long nets, up to 409 ps at SS where the rest stay
under 320 ps, which points at those nets' routes more than at the
repeaters' strength (``rf1_repeater225_1/A``, 394 ps, is driven by a
BUFx12f); the routes were not examined. The others are the wheel's macro
clock buffers' inputs (361 and 357 ps), four of ``u_slice0``'s scan
inputs, a clock gate's output and the first repeater of one output
chain. Hold is met at
every corner for the first time at the top. Lock, placement, grid, size,
parasitics, design, corners, macros, constraints, exceptions, SDC, the
bench, coverage (97.96% of lines, 97.59% of branches) and the mutant draw
(29 of 30; control 100%) pass.

The project's own checks on top-9's outputs (``make own-checks``) ended
``own-checks FAIL: flat_timing clock_tree utilization_rtb_top idle_power
scan_top``. The flat timing, clock and idle-power runs failed their
parasitics count, as they must: 1,951 loaded drivers without parasitics
and 782 partly without, on the nets that the netlist and the SPEF name
differently. The top's scan shift passed 10 of 18 chains; chains 0 to 7,
whose scan outputs leave through output chains, had every bit wrong. The
figures those runs printed, on partial parasitics: skew inside a slice
74.1 ps at SS and 56.4 ps at FF, skew across levels 93.8 ps at SS and
99.8 ps at FF (limit 100), insertion 583.1 ps at SS (limit 595), the
slice's own insertion 416.8 ps at SS against the plan's 330 ps, idle
standard-cell power 9.73% of full load (7.965 of 81.900 mW). SLVT share
4.81% of 223,311 cells passes, and the top's starting utilization stays
at 51.73%.


Run top-10: top-9 with the two faults fixed
-------------------------------------------

Top-10 ran ``make top-gds`` from synthesis in a build folder of its own
(beside top-9's sign-off run), on slice-14's views, with the two fixes
above: each output chain's last net takes its port's name, and each scan
chain ends on its last flop that is no synchroniser first stage (chain 17
now ends on ``u_ring_node.resp_rdata[26]``). Stages ran on eight threads
and detailed routing on twelve. The written netlist now has one driver on
``eg_tdata[0]``, its chain's last buffer.

.. code-block:: text

   stage (flow's own reports)         setup WNS (SS)                     hold WNS (FF)
   placement                          -181.2 ps (dec_expired), TNS
                                      -265.5 ps, as top-9
   tree, after repair                 -50.9 ps (scan_out[5]), TNS         +8.6 ps
                                      -133.0 ps
   second global route                -42.5 ps, TNS -65.3 ps              -3.6 ps
   repair on that route               -48.0 ps (u_slice1/in_tvalid),      +6.0 ps, overflow 0
                                      TNS -62.9 ps; rf1_data[37] -10.4 ps
   ECO (extracted, swaps only)        -69.2 -> +1.5 ps                    -6.5 ps
   SLVT share of the top              5.6% of 20,675 cells after the ECO

   detailed routing (12 threads, 3,933 s, 17.2 GB peak)
   pass        0       1       2       3      4      5      end
   violations  20,654  11,204  10,042  5,743  4,889  4,345  4,081

   router's report at the end, by place
   markers  where
   2,936    the hub level with the channel, y 165 to 200 um
     947    the west edge's pins in the bands
      99    the west edge's pins in the channel
      57    the east edge's pins
      42    elsewhere

The names alone changed the order in which the tools take the nets, so
the run does not repeat top-9 exactly; the router ended 178 violations
higher. Stage times: 31 s (scan), 118 s (tree), 619 s (global route),
3,933 s (detailed route), 41 s (ECO), 37 s (finish), 21 s (GDS).

The whole sign-off run on top-10's finished database (``signoff run
signoff/rtb_top.toml -j 8 --record``, 2,714 s beside the project's own
checks and a CI run) ended:

.. code-block:: text

   SIGNOFF FAIL rtb_top (not signed off): 16 passed; failed: gatesim,
   equiv, rtl, structure, crossings, power; open: routing, ir, drc, lvs,
   slack, clocks, electrical

The six failures are each the one item "nothing fails under the pending
row: remove the row": structure, equivalence with the synthesised
netlist and with the RTL, gate-level simulation, power and crossings now
pass in everything else, and their rows written for top-9 have been
removed. The RTL comparison rests on 20,000 random cycles for 8 of its
16,390 compare points (``s_ev_data`` bits), the rest proved.

.. code-block:: text

   check        top-9                              top-10
   routing      3,835 markers                      4,023 markers
   lvs          115 shorts                         117 shorts
   drc          682 markers                        765 markers (M4.AUX.3 166, M4.S.1 154)
   slack        setup -14.4 ps at SS; hold         setup +1.3 ps at SS, met at every
                +1.1 ps at FF                      corner; hold -1.1 ps at FF (2 of
                                                   11,225 endpoints, u_egress.half_beat[139])
   clocks       TT slew 168.7 ps, 19 pins          TT slew 179.1 ps, 19 pins; port skew 43.1 ps
   electrical   25 slew pins, worst 408.9 ps       20 slew pins at SS, worst 433.5 ps
                                                   (rf0_repeater66_2/A); 2 over capacitance
   ir           not run                            2.37% VDD (16.6 mV), 4.44% VSS (31 mV),
                                                   fed at the 50 um bumps, 237.0 mW

Lock, placement, grid, size, parasitics, design, corners, macros,
constraints, exceptions, SDC, levels, goals, the bench, coverage (97.96%
of lines, 97.59% of branches) and the mutant draw (29 of 30) pass.

The project's own checks on top-10's outputs (``make own-checks``), every
driver now with parasitics: flat setup -13.7 ps at SS on ``in1_tuser[57]``
into ``u_slice1``'s ingress registers (TNS -45.5 ps), where sign-off,
timing the slice through its view, meets setup; flat hold -1.1 ps at FF on
sign-off's two egress endpoints; skew inside a slice 74.1 ps at SS and
56.4 ps at FF; skew across levels 84.6 ps at SS and 90.6 ps at FF (limit
100); insertion 576.8 ps at SS (limit 595); the slice's own insertion
416.8 ps at SS against the plan's 330 ps; SLVT 4.80% of 223,334 cells;
idle standard-cell power 9.69% of full load (7.964 of 82.224 mW); all 18
top scan chains shift through the final netlists of both levels. The run
ended ``own-checks FAIL: flat_timing clock_tree utilization_rtb_top``:
the flat setup and hold misses above, the slice's own insertion over the
plan's budget, and the top's starting utilization of 51.73%, each in
``signoff/pending``.
