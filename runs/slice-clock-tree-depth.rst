Slice clock tree depth
======================

A slice register is clocked through the port's tree, its unit's coarse gate
(``u_*.u_gate.u_icg``), the tree builder's branch below that gate, and a
fine gate for each group of up to 20 registers. In slice-9 the register and
SRAM clock pins saw 348 to 434 ps at SS (placement parasitics, late
arrival, as the project's clock tree check counts them). The slice's limits
are 330 ps of insertion and 80 ps of spread, so the tree was about 100 ps
too deep and 6 ps too wide.

Cause
-----

Run cts-trial-1 rebuilt slice-9's tree from the same ``3_scan.odb`` and
gave the same arrivals. Its earliest and latest path in every branch show
where the stages come from. The builder took each fine gate's net as a
clock net of its own and put two levels of BUFx12 below the gate, so a
gate reached its registers in 60 ps where the gate alone needs about 35.
Clock gates are the builder's macro sinks, clustered by 4 within 168 um
(twice the largest SRAM), which left three or four levels in the large
units' branches and up to 45 um of wire on a leaf buffer. The builder then
padded every branch up to the latest register with chains of BUFx12 at
21 ps each (140 delay buffers in all).

.. code-block:: text

   u_regs.req_valid (ungated)    433.9 ps  15 delay buffers, clkbuf_regs_0, 2 levels
   hole_table[33][19] (updater)  400.9 ps  3 root levels, 1 delay buffer, coarse gate,
                                           4 branch levels, 1 delay buffer, fine gate,
                                           2 levels

Changes
-------

The fine gates are ``ICGx4_ASAP7_75t_SL`` (10 ps faster than the ICGx2 at
15 fF) and drive their groups with no buffer between. Their nets are left
out of the tree with ``set_cts_config -skip_nets``. The coarse gates stay
whole ICGx2s.

The registers of one enable are often scattered, and a gate took up to
80 ps to reach a group 144 um across. A group is now also split while its
width plus height exceeds 60 um, which makes 817 fine gates instead of
683. Gates are clustered by up to 8 within 35 um, on BUFx12 leaves.

With the fine nets off the tree, the builder sees a coarse gate's whole
branch as one leaf and balances it only by the mean arrival of its
registers. Its debug log in cts-trial-5 (trial 4's tree, stopped after the
builder) reports, for example, ``macro tree u_updater.gclk: average sink
arrival is 3.155e-10``. Inside a unit, gates clustered alone ran up to
45 ps early and gates on far clusters 40 ps late. A balance step now
follows the tree. It walks the tree from the port and puts a BUFx12 ahead
of each buffer or gate for every 21 ps by which the latest sink below it
precedes the latest sink of the slice, less those already ahead of its
parent. In cts-trial-6 it added 278 buffers.

Results
-------

All figures are from the CTS stage at SS with placement parasitics. The
arrivals are the late arrival at register and SRAM clock pins, and the
timing columns are from ``4_cts_timing.rpt`` after repair.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - arrival (ps)
     - spread (ps)
     - hold buffers
     - setup WNS, TNS (ps)
     - hold WNS (ps)
     - area (um2)
   * - before (slice-9)
     -
     - 348 to 434
     - 86
     - 3,550
     -
     -
     -
   * - cts-trial-1
     - slice-9 rebuilt
     - 348 to 434
     - 86
     - 3,550
     - -10.9, -12.5
     - +3.0
     - 13,414
   * - cts-trial-2
     - fine gates drive their groups, clusters of 10 within 30 um
     - 258 to 361
     - 103
     - 2,845
     - +4.6, 0
     - +7.8
     - 12,814
   * - cts-trial-3
     - groups split at 60 um, clusters of 8 within 50 um, BUFx12 leaves
     - 308 to 384
     - 76
     - 3,110
     - +9.7, 0
     - +4.9
     - 12,895
   * - cts-trial-4
     - clusters within 35 um
     - 268 to 358
     - 90
     - 2,866
     - -1.1, -5.3
     - +5.7
     - 12,878
   * - cts-trial-6
     - balance step after the tree (committed)
     - 311 to 361
     - 50
     - 2,591
     - -0.3, -0.3
     - +6.7
     - 12,922
   * - cts-trial-7
     - trial 6 with ``-no_obstruction_aware``
     - 331 to 381
     - 50
     - 2,865
     - -8.2, -92.8
     - +5.8
     - 12,950
   * - cts-trial-8
     - trial 7 with the builder's delay buffers taken out
     - 333 to 369
     - 36
     - 2,793
     - +5.1, 0
     - +6.6
     - 12,954

Run cts-trial-9 repeated trial 6 with the committed script, which hands
the fine nets to ``set_cts_config -skip_nets``, and gave the same arrivals,
hold buffers, slack and area.

Registers behind a fine gate now pass 6 to 9 buffers instead of 8 to 11,
and the ungated ones 13 instead of 18. The tree holds 53 delay buffers and
278 balance buffers, where trial 1 had 140 delay buffers and 2,049 buffers
below the fine gates. By branch, in cts-trial-6:

.. code-block:: text

   none g0                          n=   17 arr 327..337 mean 333  stages 13..13
   none g1                          n=  386 arr 311..358 mean 347  stages 9..11
   u_alloc.u_gate.u_icg g1          n=  275 arr 343..355 mean 348  stages 10..10
   u_arm.u_gate.u_icg g1            n=   71 arr 341..342 mean 342  stages 10..10
   u_arm.u_gate.u_icg g2            n=    6 arr 350..350 mean 350  stages 10..10
   u_desc.u_gate.u_icg g1           n=    3 arr 345..351 mean 348  stages 8..10
   u_ingress.u_gate.u_icg g1        n= 1043 arr 334..353 mean 345  stages 9..9
   u_ingress.u_gate.u_icg g2        n=  764 arr 331..356 mean 343  stages 6..8
   u_regs.u_gate.u_icg g1           n=   42 arr 334..355 mean 350  stages 10..11
   u_regs.u_gate.u_icg g2           n=  160 arr 343..346 mean 345  stages 9..9
   u_release.u_gate.u_icg g1        n=  151 arr 347..354 mean 351  stages 10..10
   u_release.u_gate.u_icg g2        n=  676 arr 334..357 mean 348  stages 7..8
   u_retransmit.u_gate.u_icg g1     n=  291 arr 334..353 mean 345  stages 9..10
   u_retransmit.u_gate.u_icg g2     n= 2038 arr 331..357 mean 346  stages 6..9
   u_ring.u_gate.u_icg g1           n=    3 arr 346..349 mean 347  stages 9..10
   u_updater.u_gate.u_icg g1        n=  371 arr 338..355 mean 345  stages 9..10
   u_updater.u_gate.u_icg g2        n= 4786 arr 327..361 mean 345  stages 6..8

The spread is within its limit, and the total insertion with the top's
175 ps is 536 ps, under 595 ps. The slice's own insertion of 361 ps is
still 31 ps over its 330 ps budget.

Open points
-----------

Less the delay of the delay and balance buffers on their paths, the
arrivals in trial 6 have a median of 295 ps and a 99th percentile of
327 ps. The last 0.1% (up to
355 ps) all sit behind one leaf of the ingress gate's branch. The branch
point that the builder computed for the branch's north half lies on the
SRAMs, and the buffer that feeds the leaf stands south of them, 105 um of
wire (60 ps) away. The balance step pads every other branch up to it.

Trial 7 left buffers that fall on a macro to the detailed placer. That
wire then took 55 ps and the 99th percentile fell to 321 ps, but the
builder's delay chains put sinks at 381 ps. Trial 8 also took those chains
out and reached a spread of 36 ps, but the chains had served as repeaters
on the root's long branches. Without them the port's first three levels
took 40, 41 and 39 ps instead of 38, 33 and 33, and the latest sink came at
369 ps. Placing the balance buffers along the wire from the parent,
rather than beside the load, was not tried, and neither was a 40 um limit
on the fine groups (1,226 gates).

Not checked here: the figures after routing and extraction, the fast
corner, and the clock power of the 817 fine gates and the balance buffers.
