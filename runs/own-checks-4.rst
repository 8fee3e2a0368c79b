Own checks across the hierarchy
===============================

``make own-checks`` ran on run top-3's final outputs (netlist, SPEF and
database after its first detailed-routing pass and its ECO) with run
slice-11's routed slice. Timing across the slice boundary on that routing
is only as good as the routing, so the timing and clock figures below are
of an unfinished top. The logic-only checks (scan shift, idle power, SLVT
share) read the final netlists and stand as they are.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - scan shift, 18 top chains through the slices
     - pass
     - chains 0 to 15 of 2,769 to 2,770 flops, chain 16 of 4,365 (the
       top's ``clk`` registers), chain 17 of 162 (``ring_clk``), 256 bits
       shifted through each
   * - idle standard-cell power
     - pass
     - 8.03% of full load (6.551 of 81.547 mW, limit 15%), 100.0% of
       registers annotated from the RTL simulation
   * - SLVT share
     - pass
     - 5.32% of 223,590 cells (limit 28%)
   * - flat setup, SS
     - fail
     - -28.3 ps, ``in1_tdata[37]`` into ``u_slice1`` (TNS -199.0 ps)
   * - flat hold, FF
     - fail
     - -9.0 ps, ``s_ev_data[268]`` into ``u_slice2`` (TNS -59.8 ps)
   * - skew within each slice, SS and FF
     - pass
     - 72.8 ps and 57.3 ps (limit 80)
   * - skew across levels, SS
     - fail
     - 134.9 ps over 48,711 sinks (limit 100)
   * - insertion, SS
     - fail
     - 636.5 ps at ``u_wheel.cycle_count[8]`` (limit 595); the slices'
       registers reach 607.8 to 618.6 ps
   * - insertion inside the slice, SS
     - fail
     - 413.3 ps (plan's budget 330)
   * - starting utilization, slice
     - pass
     - 53.10%
   * - starting utilization, top
     - fail
     - 51.73% ((2,111.32 + 702.24) / 5,438.8 um2, target 53% +/- 1
       point)
   * - final utilization
     - no bar
     - slice 63.00%, top spine 81.28% (3,718.60 um2 of cells, 446.92 of
       them in the repeater windows outside the spine)

The top's starting utilization is below its band because the outline was
fixed from the first synthesis (2,176.53 um2 of cells, 52.9%) and the
later RTL changes for idle power, a coarse clock gate in every unit and
the timer wheel's restart bits behind their own gate, took the top's
synthesised area to 2,111.32 um2. The outline stays as fixed at RTL
freeze, since a narrower spine would have fewer of the vertical tracks
that its routing is short of (run record "Top routability and clock
tree", run top-4).

The insertion and skew misses across levels come from the slice's own
insertion of 413 ps, which puts the slices' registers at 608 to 619 ps
with their clock pins reached at 184 to 201 ps, and from the top's timer
wheel registers, whose clock the unfinished routing left on a detour.
Idle power passes with the coarse unit gates: in idle the clock tree and
gates draw 6.1 mW of the standard cells' 6.6 mW.
