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
