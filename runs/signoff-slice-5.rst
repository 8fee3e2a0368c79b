Slice-17 and its whole sign-off run
===================================

Slice-17 is the mended RTL of slice-16 with three flow changes aimed at
slice-16's misses. It was built from an empty build folder on a new
machine with ``make slice-gds slice-scan-sim slice-abstract``, and the
RTL and synthesis are those of slice-16 (44,081 cells).

Flow changes
------------

Fine clock gates are grouped within 30 um (40 um before). Slice-16's
clock slew miss at TT (63.2 ps at ``dw_data[63]``) came from one group
35 um across, where the gate stood 22 um from two of its flops. The tree
stage now clones 1,461 gates (1,075 in slice-16).

The swap ECO reads the constraints again once the extracted parasitics
are loaded, and swaps every path under 5 ps of setup, not under 0 ps. The
port budgets count from the registers' mean clock arrival, which is
measured when the constraints are read. Read before extraction, the mean
came without wires, so slice-16's flow read +5.6 ps on ``rf_data[86]``
where sign-off read -6.4 ps. In slice-17 the ECO moved 101 cells to SLVT
on 15 endpoints and took extracted setup from -16.6 to +5.7 ps (3,022 of
53,138 cells SLVT, 5.7%).

A hold stage now follows the swap ECO (``flow/hold.tcl``, ``make
slice-hold``). The first whole sign-off run on slice-17 found hold 0.4 ps
short at FF in both modes:

.. code-block:: text

   fail hold/func/FF: -0.000379 ns (at least 0), scan_in[3] to u_retransmit.u_pick.above_mask[22]$_SDFFE_PP1P_/SI; 1 of 25382 endpoints miss

The flow read +1.7 ps on the same path. Both put the required time at
259.7 ps, but sign-off starts the port's external delay at 211.1 ps where
the flow starts it about 2 ps later. The swap ECO could not slow the path,
since its two buffers were RVT already. The new stage adds delay buffers
where extracted FF hold is under 5 ps, with every other cell locked, and
routes again only the nets of the new buffers and of the cells within
1 um and a row of them. On slice-17 it added one buffer and routed 23
nets again to 0 violations. The detailed router still walks the whole
slice in its first pass, so the stage took 1,548 s and 24.5 GB.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - clock tree
     - 144
     - 1,461 cloned fine gates
   * - global route
     - 510
     - overflow 0; after repair setup -6.6 ps, hold +4.5 ps
   * - detailed route (12 threads)
     - 1,868
     - 21,278, 3,191, 2,318, 84, 3, 3, 0 violations; 23.1 GB peak
   * - swap ECO
     - 98
     - setup -16.6 to +5.7 ps (extracted)
   * - hold stage
     - 1,548
     - one buffer, 23 nets routed again, 0 violations
   * - finish
     - 149
     - setup +6.5 ps at SS, hold +6.4 ps at FF (extracted)

All four scan chains (2,876 to 2,877 flops) shift through the final
netlist.

Sign-off
--------

The first whole run (``signoff run signoff/rtb_slice.toml -j 6
--record``, on the database before the hold stage) was stopped once its
slack check had failed as above. The second, on the final database, was
stopped once its slack and clock checks had passed, since the pending
rows ``rtb_slice:slack`` and ``rtb_slice:clocks`` had nothing left under
them, and a stale row fails its check. The rows were removed and the run
started again (``signoff run signoff/rtb_slice.toml -j 8 --record``).

That run (6,795 s, beside top-17's hold stage and a CI run) ended
``SIGNOFF PASS rtb_slice: 27 passed`` (not applicable: frozen, antenna,
rebuilt, levels, goals, faults, record). The figures it wrote to
``runs/signoff.csv``, against slice-16's whole run:

.. code-block:: text

   check      slice-16 (whole run)                       slice-17 (whole run)
   slack      FAIL setup -6.4 ps at SS on rf_data[86]    setup +6.5 ps at SS, outputs +10.6 ps, hold +6.4 ps at FF
   clocks     FAIL slew 63.2 ps at TT (at most 60)       slew 45.99 ps at TT (slice_q[1]), port skew 18.3 ps at SS
   mutants    FAIL 25 of 30                              26 of 30, control 19 of 20 and 3 proved equivalent

.. list-table::
   :header-rows: 1

   * - figure
     - slice-16
     - slice-17
   * - power on the workload window, TT
     - 56.4 mW
     - 57.8 mW
   * - standard-cell area (sign-off)
     - 8,711.5 um2
     - 8,830.1 um2
   * - wire length
     - 455,562 um
     - 456,992 um
   * - timed endpoints
     - 63,742
     - 64,900

The mutant survivors are 9, 11, 15 and 18 and control 98, as in the
function-only run before it (run record "Fifth mutant record"). The
DRC deck ran on 48 of the die's 238 windows, as sign-off draws them.
