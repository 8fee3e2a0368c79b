Second whole sign-off run of the slice
======================================

Run slice-11 went through ``signoff run signoff/rtb_slice.toml -j 5
--record`` (7,438 s, beside the top's detailed routing). It ended
``SIGNOFF FAIL rtb_slice``, with 20 checks passed. Against the first run
(slice-10b) the clock slew, IR drop, slack, structure and the slice's own
mutant draw now pass; three of the failing checks fail only because their
pending rows have nothing left under them.

.. list-table::
   :header-rows: 1

   * - check
     - slice-10b
     - slice-11
   * - slack
     - setup -9.3 ps, hold -11.4 ps
     - setup +1.2 ps (``rf_data[17]`` output), hold +2.6 ps, both modes
   * - clocks
     - slew at TT 84.0 ps (limit 60)
     - slew at TT 49.4 ps, port skew 35.5 ps at SS (limit 55.6)
   * - ir
     - VDD 1.35%, VSS 1.18% (limit 1%)
     - VDD 0.77%, VSS 0.63%
   * - structure
     - 34 unread inputs unlisted
     - pass
   * - mutants
     - 23 of 30
     - 27 of 30, 19 of 20
   * - electrical
     - 61 slew misses, worst 340.9 ps
     - 38 at SS, 62 at FF, worst 372.4 ps, all on clock gates' SE pins
   * - power
     - 53.6 mW
     - 56.0 mW at TT on the workload run
   * - routing, drc, lvs
     - 7 VSS shorts at SRAM edges
     - the shorts are gone; thousands of minimum-area, enclosure and
       corner-spacing errors, and 15 wire pieces missing from the GDS

The routing, DRC and LVS errors came from the timing ECO, not from the
router, which had left the slice clean. Sign-off noted that no wire had a
patch: the ECO had run ``extract_parasitics`` in the session that then
wrote its database, and extraction drops the wires' patches from the
database it runs on. The ECO now extracts in a session of its own
(``flow/extract.tcl``). Run on slice-11's routed database again, it made
the same 27 swaps with the same slack, and the slice was finished and
streamed again from it; that database's routing, LVS and DRC are in the
second table below.

The electrical misses are the scan-enable nets to cloned clock gates. One
buffer drives a gate and all its clones across the slice, and the
global-route estimate put those nets under the limit. The ECO can only
swap cells, so they stay for the next run, whose global-route repair
keeps a 20% slew margin.

The finished database from the corrected ECO was checked again with
``signoff run signoff/rtb_slice.toml -j 6 --only routing,lvs,drc``:

.. list-table::
   :header-rows: 1

   * - check
     - ECO extracting in its own session
   * - routing
     - pass (the one failing item is the pending row, since removed)
   * - lvs
     - 7 of 7 items pass: no wire missing from the GDS, no short or open
   * - drc
     - 3 of 3 items pass on the deck's sampled windows

So the slice's one real miss at sign-off is the slew at the clock gates'
SE pins; the others in the whole run were the ECO's own doing or pending
rows with nothing left under them.

Scan-enable ECO on slice-11
---------------------------

The SE pins at fault belong to cloned clock gates. Each clone took its SE
pin from its original's net, and the repair after cloning split those nets
into about 20 nets of 65 to 100 gates, each driven by one BUFx12f to BUFx24
with gates up to 70 um away. On slice-11's routed database, extracted,
the flow's slow corner read 264 of the 1,339 clock gate SE pins above
256 ps, the worst at ``_69470__clone31/SE`` with 375.2 ps.

An ECO stage between detailed routing and the timing ECO was tried. It
extracted in a session of its own and moved every clock gate SE pin above
80% of the 320 ps limit to the scan-enable leaf net of the nearest scan
flop. A leaf net took at most four gates, and only while its worst slew
was under 160 ps. No cell was added or moved. The wires of the changed
nets were destroyed and routed again incrementally. On slice-11 it moved
all 264 pins, each to a leaf net 0.2 to 6.2 um away, and changed 115 nets.

``flow/cts.tcl`` now connects the SE pin of every clone, and of every gate
that it moves, to the leaf net of the nearest scan flop. Run on slice-11's
scan database, the clock tree stage put all 1,032 clones on leaf nets, and
the worst clock gate SE slew on placement parasitics fell from 252.2 ps to
154.8 ps. The stage's other results were unchanged within noise:

.. list-table::
   :header-rows: 1

   * - after the clock tree stage
     - slice-11
     - corrected SE connections
   * - clones on scan-enable leaf nets
     - 48 of 1,032
     - 1,032 of 1,032
   * - worst clock gate SE slew (placement)
     - 252.2 ps
     - 154.8 ps
   * - buffers from repair after cloning
     - 337 in 86 nets
     - 322 in 81 nets
   * - hold buffers
     - 2,930
     - 2,931
   * - worst setup, hold slack
     - -2.3, +5.0 ps
     - -2.2, +5.3 ps

The incremental detailed route did not converge, so the timing ECO,
finish, GDS and sign-off were not run on its result, and the stage is not
part of the flow. The sign-off figures of the SE pins are still
slice-11's:

.. list-table::
   :header-rows: 1

   * - corner
     - pins over 320 ps
     - worst
   * - SS
     - 38
     - 349.0 ps
   * - TT
     - 51
     - 355.8 ps
   * - FF
     - 62
     - 372.4 ps

The router's first pass covers the whole die even for 115 nets (about 30
minutes on five threads) and ended at 928 violations. It then stopped with
DRT-1231 on ``head_flat\[456\]$_SDFF_PP1_/SE``, a pin of
``scan_enable_leaf_net25``, which the ECO had not touched. With that net's
wire destroyed as well, the route started again in the same session and
ran all 64 passes without removing one of the 928 violations (381 shorts,
245 end-of-line keep-outs, 223 spacing errors), most of them against
``VDD``, ``VSS`` and the clock tree's root nets, which the router does not
rip up. A first try that also moved pins farther than 50 um from their
driver (405 pins, 192 nets) stopped on the same pin after 1,628 violations.

The fix therefore stands in the clock tree stage only, for the next slice
run. Its effect after routing is not measured: routing raised slice-11's
worst SE slew by about half, from 252 to 375 ps, which would put the
corrected stage's 154.8 ps near 230 ps.
