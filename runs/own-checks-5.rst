Own checks on the signed-off slice and top-5
============================================

``make own-checks`` ran on top-5's final outputs (netlist, SPEF and
database from routing stopped after pass 8, then the swap ECO) with the
signed-off slice-12. The top's routing is unfinished, so its timing and
clock figures are those of an unfinished top; the logic-only checks read
the final netlists and stand as they are.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure (top-4 with slice-11 in brackets)
   * - scan shift, 18 top chains through the slices
     - pass
     - chains 0 to 15 of 2,769 to 2,770 flops, chain 16 of 4,365, chain 17
       of 162 (``ring_clk``), 256 bits shifted through each (Icarus, about
       an hour)
   * - flat setup, SS
     - fail
     - -9.5 ps, TNS -15.3 ps, ``in3_tvalid`` to the ENA pin of one of
       ``u_slice3``'s ingress clock gates; ``in1_tdata[89]`` -3.9 ps,
       ``in1_tvalid`` -1.9 ps (-26.8 ps)
   * - flat hold, FF
     - pass
     - +1.5 ps (+1.5 ps)
   * - skew across levels, SS and FF
     - pass
     - 83.7 ps and 93.4 ps over 48,711 sinks, limit 100 (87.3 and
       113.2 ps)
   * - insertion at the top, SS
     - pass
     - 579.4 ps at ``u_slice2``'s registers, limit 595 (617.4 ps)
   * - skew inside a slice, SS and FF
     - pass
     - 76.6 ps and 58.3 ps, limit 80 (72.8 and 57.3 ps)
   * - insertion inside a slice against the plan's budget, SS
     - fail
     - 421.0 ps, budget 330 (413.3 ps); 283.3 ps at FF
   * - starting utilization, slice
     - pass
     - 53.10%
   * - starting utilization, top
     - fail
     - 51.73% of the spine (frozen outline; see ``signoff/pending``)
   * - final utilization, slice and top
     - no bar
     - 63.01% and 76.81% (23,785 cells, 392.44 um2 of them outside the
       spine, in the repeater windows)
   * - SLVT share
     - pass
     - 4.98% of 221,929 cells (top 7.2%, slice 4.8%), limit 28%
   * - idle standard-cell power
     - pass
     - 10.12% of full load (8.354 of 82.537 mW), limit 15%; 100.0% of
       registers annotated from the RTL simulation

``make own-checks`` therefore ended ``own-checks FAIL: flat_timing
clock_tree utilization_rtb_top``; each miss stands in ``signoff/pending``.
The slice's clock trunk at the top is now BUFx16f, which reaches the
slices' clock pins in about 160 ps (global route) and is what brought
insertion and skew across levels within their limits.
