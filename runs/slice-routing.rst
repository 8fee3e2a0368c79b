Slice routing
=============

Run slice-3 took the current RTL from synthesis through the tree and into
detailed routing. Placement met timing with room (+57.2 ps at SS), the scan
stage left +13.6 ps, and the tree with its repair left +5.9 ps of setup and
+7.6 ps of hold. Global routing had no overflow, and after the repair on
its parasitics the worst slacks were -12.0 ps (setup) and -0.4 ps (hold).

.. code-block:: text

   Layer    Resource   Demand   Usage
   M2        395103    158993   40.2%
   M3        578042    266405   46.1%
   M4        497184    115123   23.2%
   M5        543794     91203   16.8%
   M6        401984     53282   13.3%
   total overflow 0

Detailed routing did not converge. Its first pass was still running after
100 minutes on eight threads, with 19 GB in use:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 7832 violations.
       Completing 60% with 15286 violations.
       Completing 80% with 21222 violations.
       elapsed time = 00:58:05, memory = 19450.12 (MB).
       Completing 90% with 21222 violations.
       elapsed time = 01:11:23, memory = 19285.61 (MB).

The violations came in three jumps, as if from a few regions rather than
spread evenly. Standard-cell area in 10 um bins of the tree-stage database
showed why: the busiest bins were full.

.. code-block:: text

   bin (um)           cell area   pins
   50-60, 140-150        100%     3168   between ring bank 1 and the upper descriptor macro
   100-110, 60-70         93%     2373   beside the spine pins
   100-110, 50-60         92%     2244
   100-110, 110-120       91%     2418
   120-130, 90-100        90%     2884

Global placement spread the synthesised cells to a density of 0.60, but
the scan flops (wider than the flops they replace), the clock tree and the
repairs then added about 30% to the cell area (6,313 um2 at synthesis,
8,240 um2 after the tree), and legalisation packed the additions into the
same bins. The 14 um channel between two macros filled completely.

The run was stopped. The next run placed at a density of 0.50 with one
site of padding on the right of every standard cell, and its placement
check failed on the padding beside five macros (DPL-0011), so the run
after it (slice-5) places at a density of 0.50 without padding, which
leaves the added cells about a fifth more room on average than at 0.60.

Run slice-5 placed at 0.50. Placement met setup by +13.2 ps (against
+57.2 ps at 0.60), the scan stage left -13.5 ps, and the tree with its
repair +1.0 ps of setup and +8.3 ps of hold. The busiest 10 um bins at the
tree stage fell from 100% to 85%, with four bins above 80% against about
twelve before, and the macro channel from 100% to 79%. Global routing
again had no overflow (M2 42.5%, M3 50.5%), and after its repair -8.9 ps
and -1.3 ps. Detailed routing, however, went the same way:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
       elapsed time = 00:03:55, memory = 11641.72 (MB).
       Completing 30% with 6395 violations.
       elapsed time = 00:08:07, memory = 14799.46 (MB).

So density is not the cause, or not the only one. In both runs the
violations arrive in jumps of 6,000 to 8,000 at the same points of the
pass (30%, 60%, 80%), after a clean first 20%. The fakeram macros' LEFs
block M1 to M4 over their whole footprint, pins included (each M4 pin is
a 24 nm square at the edge, inside the M4 obstruction), and the jumps
would fit the worker batches that reach the macros' pin columns. That is
a lead, not a finding: no pass has finished, so no violation report has
been read.

A trial (route-lef-1) tested the lead on slice-5's tree-stage database,
written to DEF and read back with run-time copies of the two fakeram LEFs
whose M4 obstruction starts 0.2 um in from the pin edge. The register
file's LEF already starts its M4 obstruction 0.1 um in. The first pass
went the same way, so the lead is not borne out:

.. code-block:: text

   Completing 20% with 0 violations.
   elapsed time = 00:02:42, memory = 10569.66 (MB).
   Completing 30% with 5723 violations.
   elapsed time = 00:05:36, memory = 13744.18 (MB).

The cause is still open. The next step is one first pass run to its end
(about two hours on eight threads), so that its violation report can be
read by type, layer and place before anything else is changed.


Die-side pins packed into 34 um
-------------------------------

Run slice-6 (coarse unit gates) routed globally with 148 of overflow, 108
of it on M5, all in the gcells along the north edge between x = 58 and
92 um. The edge's pins explain it:

.. code-block:: text

   north-edge pins by x (um)    50-60   60-70   70-80   80-90   90+
   slice-6, tree stage             22     105     104     104     6

The pin placer was free to put the 341 die-side pins (``in_*``,
``rf_*``) anywhere along the 133.6 um edge and packed 335 of them into
34 um beside the ingress logic, every other M5 track. The ingress inputs
also carry hold buffer chains (up to six ``BUFx2`` a bit) in the rows
just inside that stretch. With that overflow left, the incremental global
route after the repair ran for over 50 minutes in FastRoute's maze stage
and was stopped. The same packing was in every earlier slice run, so it is
a likely cause of the detailed-routing stall too, since the router's
first pass reaches the north edge's workers in its later batches.

The fix spaces the pins at least four tracks apart (``place_pins
-min_distance 4 -min_distance_in_tracks``), which spreads the die-side
pins over about 65 um, and the incremental route now stops after 30
rounds with the overflow allowed, as the first one does. Run slice-7 is
the same RTL with that change.


A first pass to its end (slice-9)
---------------------------------

Run slice-9 is the frozen RTL with the spaced pins and the spine pins on M4
only. It placed at -4.1 ps, the tree and its repair left -10.9 ps of setup
and +3.0 ps of hold at 63% utilization, and global routing had no overflow
(M2 44.2%, M3 53.4%, M4 25.6%). After the repair on its parasitics the
slice stood at -50.8 ps (TNS -3,356 ps) and -6.1 ps of hold.

The router's first pass ran to its end this time, in 73 minutes on 12
threads. Ninety percent of the workers were done after 44 minutes, and the
last 29 minutes ran on a single thread, one worker alone. The pass left
29,332 violations, nearly all on M2 and M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29332.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    516      0    186      0
   EOL                  0    881      0    426      0    214      0     27
   Metal Spacing      409   2346      0   3537      0    700      0    118
   Recheck             25   3058      0   2087      0    546      0     91
   Short                0   2714    136   2076     50    598     10     58
   eolKeepOut           0   5421      0   1590      0   1240      0    143

The second pass reached 20% after 26 minutes with nothing fixed, so the
run was stopped. Cell area in 5 um bins of the global-route database shows
where the router was stuck. Fifteen bins hold 91 to 102% of their area in
cells, with 310 to 460 signal pins each, in the ring-bank channel
(x = 55 to 70 um, y = 10 to 15 um), around the updater (x = 80 to 100 um,
y = 85 to 125 um) and along the spine edge (x = 130 to 135 um). Placement
spread the synthesised cells to 0.50, but the scan flops, the tree, the
hold buffers and the repairs were then legalised into the gaps beside
their drivers, and in those bins the rows are closed end to end, so the
M1 pins of neighbouring cells leave no room for M2 access.

Run slice-10 makes three changes. Every legalisation keeps one site of
padding to the right of each cell and takes it off again for the placement
check (the check with the padding in place had failed beside five macros
in slice-4). Global placement is routability-driven as well as
timing-driven. The tree is the shallower one of the slice clock tree
depth record. It also gives the die-side pins their 650 ps budget (see
the plan's Timing budgets).

Run slice-10 placed at +4.7 ps, the tree and its repair left -8.5 ps
(TNS -145 ps) and +7.5 ps of hold at 61% utilization, and global routing
again had no overflow, now with -30.5 ps (TNS -721 ps) and -5.8 ps of
hold after its repair. The busiest 5 um bin fell from 102% to 92%, and
only one bin stood above 90% against twelve. Detailed routing converged
where slice-9 had stalled:

.. code-block:: text

   pass            0       1      2     3     4    ...   22    36
   violations   18,394  2,749  1,791   250   218   ...   80    72
   minutes        20.4    22.5   14.5   7.7   0.9        1-3 a pass

Every violation left after pass 22 was a short or spacing error to VDD
in one column at x = 82.5 um, from y = 0 to 60 um, along the pin edge of
the scoreboard register files ``g_rf[0]`` and ``g_rf[1]``. A VDD stripe on
M5 runs 42 nm from that edge (82.512 to 82.632 um against the macro at
82.674 um), and the M3 and M4 pads of its M2 to M5 stacks, one every
0.54 um, lie across the M4 tracks into the macro's pins. The router cannot
move them, so the run was stopped in pass 37. The route stage now takes
out the supply stacks within 0.3 um outside either side edge of a macro
(the pins are on one of them, by orientation) before routing (416 shapes,
104 stacks), and checks that both supplies are still in one piece. The same global-route database was routed again with that
step (slice-10b).

Run slice-10b routed clean. The first passes went as before, the
violations at the register files' edge did not come back, and pass 6
ended with none, in 65 minutes on 12 threads (22 GB at peak):

.. code-block:: text

   pass            0       1      2     3     4     5     6
   violations   18,276  2,618  1,595    35     8     8     0
   minutes        17.5    20.0   12.9   6.8   1.1   0.7   3.3

   [INFO ANT-0002] Found 0 net violations.
   Detailed route DRC violations: 0

The timing ECO on that routed database did not work. On extracted
parasitics before it, the slice stood at -21.9 ps of setup (TNS -336 ps)
and -11.4 ps of hold. Its repair added 215 hold buffers and 16 repair
buffers and resized five cells, and 464 nets were to be routed again. The
router, however, took the guides of all 549,417 nets and assigned tracks
for the whole design, and its first pass counted 1,377,186 violations at
60%, against the wires already in place. It was stopped (the first try of
the stage had also stopped at once, with RSZ-0089, since no wire RC was
set for the new buffers). The routed database was therefore finished
without the ECO, by ``flow/finish.tcl`` on ``5_route.odb``, and its timing
misses stand in the pending list. The hint for this router is to destroy
every wire and route again from the kept guides, which here costs the
65 minutes of a full detailed route.


Run slice-11: grid, clock gates, refetch budget and a swap-only ECO
-------------------------------------------------------------------

Slice-11 took the fixes for the first whole sign-off run's misses through
the whole slice flow, from synthesis to GDS (``make slice-eco``, then
``slice-gds`` and ``slice-abstract``, at commit 4d2c70d's flow less the
global-route slew margin added after it):

* Macro origins step along the M4 pitch until neither edge lies within
  27 nm of a row boundary. A macro's bottom had sat on one, and the M2
  rail there ran 9 nm into it along its whole width (14 such shapes in
  slice-10b's grid, 7 VSS shorts at sign-off). The macros moved by up to
  2.1 um, and the grid stage now stops on any rail shape inside a macro.
  A first try cut the M2 rails back by script, which took their M1 to M2
  via arrays along and left four rows unconnected (check_power_grid at
  placement), so it was dropped.
* The register files get their own M5 straps at 1.08 um, joined to M6.
  The supply stacks beside the macros' pin edges that the route stage
  removes came to 0 shapes.
* Fine clock gates drive groups of at most 12 registers within 40 um
  (20 within 60 um before): 1,330 fine gates, 352 balance buffers.
* The refetch outputs get 800 ps outside the slice (650 before), since
  the top's route from a north slice to the south pins took 357 ps.
* Global-route repair keeps 10 ps of setup and 20 ps of hold margin, and
  the flow no longer repairs setup from ``scan_en``.

.. code-block:: text

   stage                        setup WNS   TNS      hold WNS   note
   tree, after repair           -2.3        -4.2     +5.0       latest sink 391.5 ps
   global route, after repair   -47.9       -134.3   -3.1       0 overflow, 2,399 hold buffers
   routed, extracted            -26.9       -62.2    -3.4       62 SE pins over 320 ps of slew
   after the ECO                +1.2        0        -3.4       27 cells moved to SLVT

   detailed route pass   0       1      2      3    4    5    6
   violations         19,813  2,765  1,936   29    4    4    0    (94 minutes, 12 threads)

The timing ECO now only swaps RVT cells for their SLVT twins, which share
footprint and pins, so nothing is routed again; the stage fails if any
other change is made. Its earlier form added hold and repair buffers and
routed their nets again, and the router's first pass on slice-10b counted
2.2 million violations (it had every net's guides and reported errors
against wires already in place). The resizer's own swap move sized 72
cells up instead, which would have needed new routing, so the stage swaps
by script: the drivers of slew misses, then every RVT cell on a failing
setup path, hold buffers left alone. On slice-10b's database it took setup
from -103.9 ps (with the new refetch budget) to +0.2 ps with 223 swaps.

What the swaps cannot fix stays open. Hold is -3.4 ps at FF, and 62 SE
pins of cloned clock gates have up to 375 ps of slew at SS: one
scan-enable buffer drives a gate and all its clones across the slice, and
the global-route estimate had those nets under the limit. The slice's
global-route repair now keeps a 20% slew margin for the next run.

Own checks on the extracted slice (``scripts/flat_timing.sh clock``,
``scripts/utilization.tcl``):

.. code-block:: text

   PASS slow slice skew 72.8 ps over 11086 sinks, 340.6 to 413.3 ps (limit 80.0)
   FAIL slow slice insertion 413.3 ps at rf_data[64]$_DFF_P_/CLK (limit 330)
   PASS fast slice skew 57.3 ps over 11086 sinks, 221.1 to 278.4 ps (limit 80.0)
   PASS rtb_slice starting utilization 53.10%
        rtb_slice final utilization 63.00% (54272 cells; no bar)

The smaller gate groups did not shorten the tree: insertion is 413 ps
against 411 ps in slice-10b, still over the plan's 330 ps.

The abstract of slice-11 has the same signal pins as slice-10b's. Its
supply pins gain two M6 pieces over the register files, and its bloated
obstructions start 0.153 um higher, so the top routed on slice-10b's
abstract is still legal against it.
