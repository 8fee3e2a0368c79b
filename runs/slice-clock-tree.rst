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
