Run records
===========

Each row is one run of the flow or of the sign-off command that decided
something. The records below the table give the cause and the fix. Slack is
in ps at the slow corner (SS, 0.63 V, 100 C) with 35 ps of setup
uncertainty and 5% derates, from placement parasitics unless the stage says
otherwise. Figures that rest on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - note
   * - synth-1
     - rtb_slice
     - synthesis
     -
     -
     -
     -
     -
     - 40,450
     - ``SACK_BLOCKS`` = 3, 10,596 flops
   * - synth-2
     - rtb_slice
     - synthesis
     -
     -
     -
     -
     -
     - 38,510
     - ``SACK_BLOCKS`` = 2, 10,524 flops; chosen (see synthesis record)
   * - place-1
     - rtb_slice
     - detailed placement
     - -853
     - -785,974
     - -11
     -
     -
     - 40,450
     - first RTL; release walk and hole-end paths (see timing record)
   * - place-3
     - rtb_slice
     - detailed placement
     - +39
     - 0
     - -11
     -
     -
     - 41,428
     - release, hole end, credit and picker paths cut (see timing record)
   * - top-place-1
     - rtb_top
     - detailed placement, global route trial
     - -600 (-158 without ``scan_en``)
     - -2,559
     - -10
     - 40,911
     -
     - 14,567
     - spine 16.4 um at 53% does not route (see top placement record)
   * - mutants-1
     - rtb_top
     - RTL, mutants
     -
     -
     -
     -
     -
     -
     - 27/30 and 14/20 caught, 9 survivors listed (see mutant record)
   * - synth-3
     - rtb_slice
     - synthesis
     -
     -
     -
     -
     -
     - 41,459
     - current RTL: release rewrite, 174-bit event word, pins along 150 um
   * - slice-3
     - rtb_slice
     - detailed route, stopped
     - +5.9 after the tree, -12.0 at global route
     - -484.7
     - -0.4
     - 0
     - 21,222 in pass 0
     -
     - SLVT tree; detailed routing did not converge (see routing record)
   * - top-place-2 to 5
     - rtb_top
     - detailed placement, global route
     - -185.8
     - -4,624
     - -10.7
     - 0 (30 rounds)
     -
     - 15,048
     - pins along 150 um (see top record)
   * - top-cts-1
     - rtb_top
     - clock tree
     - -145.5
     - -1,403
     - +8.1
     -
     -
     -
     - on the slice's tree-stage view; refetch valid misses
   * - mutants-2
     - rtb_top
     - RTL, mutants
     -
     -
     -
     -
     -
     -
     - 30/30 and 19/20 caught, 1 survivor (see second mutant record)
   * - coverage-1
     - both
     - RTL, coverage
     -
     -
     -
     -
     -
     -
     - top 97.9% lines, 97.5% branches; slice 99.0% and 98.3%
   * - slice-5
     - rtb_slice
     - detailed route, stopped
     - +1.0 after the tree, -8.9 at global route
     - -32.6
     - -1.3
     - 0
     - 6,395 at 30% of pass 0
     -
     - density 0.50: bins at most 85%; same stall (see routing record)
   * - route-lef-1
     - rtb_slice
     - detailed route trial, stopped
     -
     -
     -
     - 0
     - 5,723 at 30% of pass 0
     -
     - fakeram M4 obstruction pulled back 0.2 um: no change
   * - mutants-3
     - rtb_top
     - RTL
     -
     -
     -
     -
     -
     -
     - gated RTL: 28 of 30 and 20 of 20 caught; one survivor now caught, one power-only (mutant record)
   * - slice-6
     - rtb_slice
     - global route, stopped
     - +1.6 after the tree
     -
     - +7.9
     - 148
     -
     -
     - coarse unit gates; die-side pins packed into 34 um, incremental route ran over 50 minutes
   * - slice-7
     - rtb_slice
     - detailed route
     - -8.8 at global route
     - -18.2
     - -23.4
     - 0
     - 13,615 at 60% of pass 0
     - 
     - pins four tracks apart; spine pins on M4 and M6, which the mirrored slices cannot put on track
   * - slice-8
     - rtb_slice
     - detailed route
     - -10.9 after the tree
     -
     - +3.0
     -
     -
     -
     - spine pins on M4 only
   * - top-cts-2
     - rtb_top
     - global route
     - -54.9
     - -1,577
     - -22.1
     - 0
     -
     - 19,184
     - SLVT tree, slice pins at 178 ps, top registers 458 to 554 ps; refetch repeaters (+36.4 ps on rf0_valid)
   * - slice-9
     - rtb_slice
     - detailed route, second pass
     - -50.8 at global route
     - -3,356
     - -6.1
     - 0
     - 29,332 after pass 0 (73 min)
     - 
     - same RTL as slice-8; pass 0 ended on one worker in bins packed to 102%; stopped in pass 1
   * - cts-trial-1 to 9
     - rtb_slice
     - clock tree
     - -0.3 (trial 6)
     - -0.3
     - +6.7
     -
     -
     -
     - fine gates drive their registers, gate clusters of 8 within 35 um, balance step: 311 to 361 ps, spread 50 ps
   * - top-1
     - rtb_top
     - detailed route, pass 0
     - -122.9 at global route
     - -106,651
     - +0.4
     - 0
     - 11,554 at 30% of pass 0
     - 20,097
     - east ingress 230 ps from pin to slice; spine bins at 88 to 98%; stopped
   * - slice-10
     - rtb_slice
     - detailed route, pass 37
     - -30.5 at global route
     - -721
     - -5.8
     - 0
     - 72 (all VDD stacks at one register file's pin edge)
     - 
     - routability-driven placement, padding, shallower tree, 650 ps die-side budget; stopped
   * - top-2
     - rtb_top
     - second global route
     - -153.2
     - -11,954
     - -74.1
     - 6
     -
     - 20,298
     - padding in the spine; hub full, clock detoured, DPL-0036 in the hold repair
   * - slice-10b
     - rtb_slice
     - GDS and a whole sign-off run (no ECO)
     - -9.3 at sign-off (5 endpoints)
     - -17.6
     - -11.4 (4 endpoints)
     - 0
     - 0
     - 50,976
     - supply stacks beside macro edges taken out; skew 74.8 ps, insertion 411 ps at SS; the ECO's routing failed
   * - slice-11
     - rtb_slice
     - GDS and a whole sign-off run, after a swap-only ECO
     - +1.2 at sign-off
     - 0
     - +2.6 at sign-off
     - 0
     - 0 (router); see the sign-off record
     - 54,272
     - macros off the row rails, register-file straps, gate groups of 12, refetch budget 800 ps; skew 72.8 ps, insertion 413 ps
   * - slice-12
     - rtb_slice
     - GDS and a whole sign-off run: SIGNOFF PASS
     - +0.9 at sign-off
     - 0
     - +7.1 at sign-off (FF)
     - 0
     - 0 (router); 0 on the deck's sampled windows
     - 50,665
     - clones' SE pins on scan-enable leaf nets; electrical passes (see the third sign-off record)
   * - slice-13
     - rtb_slice
     - GDS and a whole sign-off run: SIGNOFF PASS
     - +1.1 at sign-off
     - 0
     - +7.1 at sign-off (FF)
     - 0
     - 0 (router)
     - 50,665
     - slice-12's sources rebuilt on a new machine; router passes differ from slice-12's
   * - slice-14
     - rtb_slice
     - GDS and a whole sign-off run: SIGNOFF PASS
     - +1.1 at sign-off
     - 0
     - +7.1 at sign-off (FF)
     - 0
     - 0 (router)
     - 50,665
     - slice-13 repeated exactly on the next machine; the top's views come from it
   * - slice-15
     - rtb_slice
     - GDS and a whole sign-off run: SIGNOFF PASS
     - +1.1 at sign-off
     - 0
     - +7.1 at sign-off (FF)
     - 0
     - 0 (router)
     - 50,665
     - slice-14 repeated exactly on the next machine; top-13's views come from it
   * - top-3
     - rtb_top
     - GDS of the first detailed-routing pass; sign-off run stopped
     - -53.3 at global route
     - -89.5
     - -0.2
     - 0
     - 31,020 after pass 0
     - 21,106
     - slice-10b's views; pass 1 of routing too slow for the session
   * - top-4
     - rtb_top
     - GDS of the fifth detailed-routing pass, swap ECO, whole sign-off run
     - -6.7 at sign-off
     - -17.1
     - -5.1 at sign-off
     - 0
     - 6,590 at sign-off (about 5,400 after pass 4)
     - 23,379
     - slice-11's views, fine gates without leaf buffers; 756 hold buffers at the tree stage
   * - top-5
     - rtb_top
     - GDS of detailed-routing pass 8, swap ECO, whole sign-off run
     - +10.7 at sign-off
     - 0
     - -10.8 at sign-off (FF)
     - 0
     - 6,095 at sign-off (6,167 after pass 8)
     - 19,269
     - slice-12's views (signed off), BUFx16f slice trunk; routing stalled; levels passes, IR drop 2.78%
   * - top-7a
     - rtb_top
     - detailed routing pass 0, then stopped
     - -224.3 at global route
     - -1,723.7
     - +7.4 (FF)
     - 0
     - 24,305 after pass 0
     -
     - scan flops before placement, output port chains, M7 every 5.4 um over the slices; repair buffers for the refetch chains 45 um off their path in full windows
   * - top-8
     - rtb_top
     - detailed routing pass 5, cut off by a machine change
     - -84.8 at global route
     - -1,005.4
     - +2.8 (FF)
     - 0
     - 8,882 after pass 4
     -
     - top-7's flow, routing pinned at 12 threads and six passes, legalisation up to 100 um; refetch buses decide slack
   * - top-9
     - rtb_top
     - GDS of six detailed-routing passes, swap ECO, whole sign-off run
     - -14.4 at sign-off
     - -41.1
     - +1.1 at sign-off (FF)
     - 0
     - 3,835 at sign-off (3,903 from the router)
     - 20,699
     - refetch repeaters BUFx12f and BUFx6f, no repair buffers on their nets; output chains misnamed (structure, equivalence fail) and chain 17 on a synchroniser
   * - top-10
     - rtb_top
     - GDS of six detailed-routing passes, swap ECO, whole sign-off run
     - +1.3 at sign-off
     - 0
     - -1.1 at sign-off (FF)
     - 0
     - 4,023 at sign-off (4,081 from the router)
     - 20,722
     - top-9 with output chains named and chain 17 off the synchroniser; structure, equivalence, crossings, power pass; IR 2.37% / 4.44%
   * - top-11
     - rtb_top
     - GDS of six detailed-routing passes, swap ECO, whole sign-off run
     - +3.8 at sign-off
     - 0
     - -7.0 at sign-off (FF)
     - 0
     - 1,106 at sign-off (1,115 from the router)
     - 21,431
     - reg_wdata tied low, hub at 65% in placement, leaves split, bumps on pads; hub 65 violations (top-10: 2,936); IR passes (1.44% / 1.57%); DRC 460, LVS 29 shorts
   * - top-12
     - rtb_top
     - GDS of six detailed-routing passes, swap ECO, whole sign-off run
     - -1.6 at sign-off (one endpoint)
     - -1.6
     - +1.1 at sign-off (FF)
     - 0
     - 468 at sign-off (471 from the router)
     - 21,119
     - top-11 with the grid's M5 straps 2.7 um off the west edge; west edge 327 violations (top-11: 965); DRC 160, LVS 29 shorts, IR 1.35% / 1.24%
   * - top-13
     - rtb_top
     - GDS of twelve detailed-routing passes, swap ECO, whole sign-off run
     - +0.3 at sign-off
     - 0
     - -3.6 at sign-off (FF, 7 endpoints)
     - 0
     - 283 at sign-off (286 from the router)
     - 21,341
     - slice-15's views; wheel macro clock buffer, M8 offset, ingress valids 35 ps late in the flow, twelve passes; clock slew passes; DRC 94, LVS 12 shorts, IR 1.37% / 1.45%; a wide M7 rule for the refetch nets failed global route (GRT-0229)
   * - top-14
     - rtb_top
     - GDS of twelve detailed-routing passes, swap ECO, whole sign-off run
     - -4.4 at sign-off (3 refetch outputs)
     - -10.7 at sign-off
     - +2.4 at sign-off (FF)
     - 0
     - 170 at sign-off (173 from the router)
     - 21,748
     - M6 straps trimmed at the edges, scan input buffers, 30% slew margin, wheel macro hold margin and ingress data 25 ps late in the flow; hold met; the supply pin shapes left at the trimmed ends failed grid and stopped IR, and carry most of DRC's 363 markers; LVS 8 shorts; signal markers at the west edge 19 (192)
   * - top-15
     - rtb_top
     - GDS of twelve detailed-routing passes, swap ECO, whole sign-off run
     - +1.3 at sign-off
     - 0
     - -2.2 at sign-off (FF, 1 endpoint)
     - 0
     - 43 at sign-off (47 from the router)
     - 21,685
     - top-14 without the supply pin shapes at the trimmed M6 ends, constraints read again on parasitics, ingress 45 to 50 ps late in the flow; SIGNOFF OPEN (24 passed); grid and IR pass (1.37% / 1.43%); DRC 16, LVS 9 shorts; flat timing passes; skew across levels 105.8 ps fails
   * - top-15, hold ECO
     - rtb_top
     - seven delay buffers on top-15's routed database, 171 nets routed again; sign-off run of the checks it can change
     - met at sign-off
     - 0
     - met at sign-off
     - 0
     - 18 at sign-off (19 from the router)
     - top-15's 21,685 and 7 buffers
     - slack passes at every corner in both modes; LVS 1 short; grid and clocks pass; DRC, equivalence and the own checks not run again
   * - slice-16
     - rtb_slice
     - GDS of the mended RTL (seven routing passes), swap ECO, whole sign-off run
     - +5.6 after the ECO (flow, extracted)
     - 0
     - +6.0 after the ECO (flow, FF)
     - 0
     - 0 (router)
     - 44,081 at synthesis
     - close hold, single expiry and overlapping release walks; starting utilization 54.7% in the frozen core; routing passes 20,224, 3,022, 2,265, 76, 5, 5, 0 (4,199 s beside CI and the slice's own sign-off); SIGNOFF FAIL (24 passed): setup -6.4 ps on four refetch data outputs, clock slew 63.2 ps at TT, mutants 25 of 30
   * - top-16, first tree
     - rtb_top
     - global route; stopped
     - -96.3 at global route
     - -66,387 (start-point TNS)
     -
     - 0
     -
     -
     - root balance aimed at 14 ps: a second delay stage, the ingress valids into the slices 64 ps worse than top-15 at the same stage
   * - top-16
     - rtb_top
     - GDS and views from the swap ECO (the hold stage was killed out of memory), whole sign-off run
     - +4.3 after the swap ECO (flow, extracted); -80.9 at global route
     - 0 (-1,061.5 before the swap ECO)
     - -6.2 (flow, FF, ``u_egress.gate_on`` scan input)
     - 0
     - 52 (router)
     - 21,301
     - slice-16's views, channel 9.816 um, root balance back at 25 ps (one stage); the slice clock trunk read 33 ps faster at global route than extracted; SIGNOFF FAIL (21 passed): hold -6.2 ps, routing 49 and 12 shorts, LVS 11 shorts, DRC 15, 28 slew pins, clock slew at TT, reset crossings in shift (now listed), levels; flat setup +5.4 ps, flat hold -6.2 ps
   * - top-16 ECO revision, first run
     - rtb_top
     - detailed routing of the touched nets; stopped by DRT-1231 in its third pass
     - credit outputs -42.8 -> +40.8 before routing (placement estimate, 611 ps budget)
     -
     -
     -
     - 22,610 then 6,388 (router passes 0 and 1)
     - 568 of 21,301 top cells changed (2.67%)
     - egress pins on the north edge in order; no access point on u_dispatch.in_data[10]'s D pin, a net the ECO did not touch
   * - slice-17
     - rtb_slice
     - GDS (seven routing passes), swap ECO at a 5 ps target, hold stage, whole sign-off run
     - +6.5 (flow, extracted); +6.5 at sign-off
     - 0
     - +6.4 (flow, FF); +6.4 at sign-off
     - 0
     - 0 (router)
     - 44,081 at synthesis
     - built from an empty build folder; fine gate groups within 30 um (1,461 cloned gates); routing passes 21,278, 3,191, 2,318, 84, 3, 3, 0 (1,868 s); the first sign-off run read hold -0.4 ps on scan_in[3], mended by one buffer in the new hold stage; SIGNOFF PASS (27 passed), clock slew 45.99 ps at TT
   * - top-17
     - rtb_top
     - GDS and views (twelve routing passes, swap ECO, hold stage); sign-off's timing, level and layout checks run alone
     - +5.2 after the swap ECO (flow); +9.6 at sign-off; -35.2 at global route
     - 0
     - +4.9 at sign-off (FF)
     - 0
     - 67 (router), 22 after the hold stage
     - 21,522 before the hold stage
     - slice-17's views, top flow of commit 16d9e97; hold stage ran to its end (18 buffers, 34.9 GB); routing 21 rule errors and 3 shorts, LVS 2 shorts, 24 slew pins and 286 ports open; slack, clocks, crossings and levels pass; no whole run
