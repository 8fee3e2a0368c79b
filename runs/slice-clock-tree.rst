Slice clock tree
================

The first trees were built of RVT buffers (``BUFx4`` to ``BUFx12``) below
the synthesised ``ICGx1`` clock gates, with every gate cloned so that each
copy drives at most 20 nearby registers, clock wires estimated on M5, and
the macros' clock pins held off the tree and hung afterwards on a copy of
the nearest leaf buffer, placed beside that leaf. On a placed slice of the
earlier RTL (run cts-rvt), arrivals at SS with placement parasitics were:

.. code-block:: text

   clock gates   614   310 to 418 ps
   registers   11059   425 to 519 ps
   macros          4   513 to 541 ps (the register files were not counted)

That is about 540 ps of insertion against the slice's budget of 330 ps
(the plan's Clocks section), and the macros came last because a leaf-sized
buffer in the leaf's place drove a macro clock pin of 25 fF at the end of
a wire up to 33 um long.

Two changes followed. The tree and the clock gates are SLVT
(``BUFx4/8/12_ASAP7_75t_SL``, every gate swapped to ``ICGx2_ASAP7_75t_SL``
before cloning); SLVT is barred from every other use in the flow. Each
macro clock pin now gets a ``BUFx12_ASAP7_75t_SL`` placed 2 um off the
pin's edge of the macro, fed from the net that feeds the nearest leaf
buffer.

.. code-block:: text

   run              registers (ps)     macros (ps)    spread   repair
   cts-slvt-1       288 to 338         327 to 341     53 ps    none
   slice-3 (CTS)    286 to 335         324 to 339     53 ps    setup and hold

Run cts-slvt-1 rebuilt the tree of the same earlier placed slice as
cts-rvt; slice-3 is the current RTL. Both rows are arrivals at SS from placement parasitics (late arrival, no
derate). OpenROAD's own ``report_clock_skew``, which takes the early
arrival with the 5% derate at the first register, gave 94.7 ps in slice-2
(current RTL, SLVT tree, leaf-sized macro buffers; stopped in routing)
and 86.7 ps in slice-3. After the repair of
slice-3 the worst setup slack was +5.9 ps and the worst hold slack +7.6 ps
(hold margin 10 ps). The figures after routing are in the run table, and
the project's own check of skew and insertion measures them on the
extracted layout.

Not yet done here: the top's share (220 ps from the pin to a slice's clock
pin) and the balance of the top's registers against the slices'.

Coarse unit gates
-----------------

Run slice-6 is the first layout of the RTL with a coarse clock gate in
every unit (the plan's Power and test section). The tree step now keeps
the nine coarse gates whole, each moved to the centre of its sinks, and
clones only the fine gates (385 clones). The scoreboard's six macro clock
pins hang on BUFx12s fed from leaf buffers of the updater's branch, 9 to
23 um away.

The first tree (slice-6, first try) also fed the descriptor table's and
the ring's macros from their gates' own nets, since those branches have
only one flop and so no leaf buffer. The macros were then clocked at
540 ps against 300 to 410 ps at the registers, hold repair added 5,434
buffers, and a setup repair buffer (BUFx3) ahead of the scan enable's
BUFx24 left 515 ps of slew at 70 clock gates' SE pins. In the second try
those two branches keep their macros on the tree, and a last
``repair_design`` follows the hold repair.

.. code-block:: text

   slow corner, placement parasitics     first try     second try
   arrival, earliest register (ps)       300.9         292.6
   arrival, latest sink (ps)             540.0 (SRAM)  424.4
   hold buffers                          5,434         3,684
   delay buffers from the builder        -             112
   cell area, utilization                13,517 um2    13,387 um2, 63%
   worst setup, worst hold (ps)          +2.1, +8.7    -41.6 (SE pins), +4.3

The -41.6 ps are scan enable paths to clock gates' SE pins at the
functional clock, which only the flow's combined constraints time: the
functional mode holds ``scan_en`` at 0 and the shift mode runs at
100 MHz. The spread (132 ps by OpenROAD's count) and the insertion are
both worse than without coarse gates (246 to 351 ps in slice-5, same
count). The latest branches run through two gates, the unit's and a fine
one, with a tree below each, and the builder's latency balancing pads the
shallower branches up to them with 112 delay buffers (ten in a row on the
way to one updater register). Inside a slice that leaves no room under
the 595 ps insertion limit once the top's 220 ps are added. A shallower
gated branch (fine gates driven straight from the coarse gate's tree
without their own sub-tree, or coarse gates near the root) is the next
thing to try; it was not tried in this run.
