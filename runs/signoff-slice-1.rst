First whole sign-off run of the slice
=====================================

The sign-off command ran whole on run slice-10b (``signoff run
signoff/rtb_slice.toml -j 8 --record``), the routed slice finished without
the timing ECO. The table holds the checks that had reported when this
record was written. Every check marked "pass, stale row" passed its own
items and failed only because the pending list still had a row for it
from before the slice was routed; those rows are removed.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what it found
   * - lock, size, design
     - pass
     -
   * - placement, grid, crossings, parasitics, corners
     - pass, stale row
     - legal placement with taps, both supplies in one piece, no
       unsynchronised crossing
   * - antenna
     - pass, stale row
     - the kit has no antenna rules
   * - lvs
     - pass, stale row
     - metal and vias traced to the cells' pins; ASAP7 has no LVS deck, and
       the SRAMs are black boxes
   * - equiv, rtl
     - pass, stale row
     - the routed netlist equals the synthesised netlist and the RTL with
       ``scan_en`` at 0
   * - macros
     - pass, stale row
     - LEF, Liberty and model agree on every SRAM's pins
   * - power
     - pass, stale row
     - activity from the bench's full-load window, without glitches; SRAM
       power from Liberty only, so an estimate
   * - structure
     - open
     - 34 slice inputs are never read (``in_tuser[6]``, ``in_tuser[7]``,
       ``reg_wdata[0]``, ``reg_wdata[10]`` and 30 more) and not listed
       under ``[[allow]]``
   * - electrical
     - open
     - 61 pins over the 320 ps slew limit at SS, worst 340.9 ps
   * - slack
     - open
     - setup -9.3 ps at SS on 5 of 23,557 endpoints (TNS -17.6 ps), hold
       -11.4 ps at FF on 4 endpoints in both modes

.. code-block:: text

   fail setup/func/SS: -0.00925 ns (at least 0), rpl_clear_pair[4]$_DFF_P_/QN to
        u_retransmit.hole_end[22]$_DFF_P_/D; 5 of 23557 endpoints miss, by 0.0176 ns in all
   fail hold/func/FF: -0.011413 ns (at least 0), u_retransmit.desc_seq[20]$_DFF_P_/QN to
        u_ingress.pkt_count[1]$_DFF_P_/SI; 4 of 23557 endpoints miss, by 0.01774 ns in all

Sign-off's slack is close to the flow's own figures on the same
extraction (-21.9 ps of setup in the flow, whose constraints leave
``scan_en`` free, and -11.4 ps of hold). The ECO that would have closed the
last nine endpoints and the slew misses is the stage that failed.

Later in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what it found
   * - bench, coverage, exceptions, constrained, sdc
     - pass
     -
   * - routing
     - open
     - 7 shorts of VSS to the M2 obstructions of the descriptor and ring
       SRAMs, where the M2 rails end against the macros
   * - clocks
     - open
     - clock slew at TT up to 84.0 ps (limit 60) on 296 of 11,079 clock
       pins, behind fine gates that drive up to 20 registers with no buffer
   * - ir
     - open
     - static drop 1.35% on VDD and 1.18% on VSS (limit 1%), worst at the
       scoreboard register file ``g_rf[1]``

.. code-block:: text

   fail shorts: 7 shorts: VSS to the obstruction of u_desc.u_sram_hi.u_macro on M2 at 9.444 30.244 um, ...
   fail slew/func/TT: 84.026 ps (at most 60), u_updater.u_work_table.edge_table[21][2]$_DFF_P_/CLK; 296 of 11079 pins over
   fail drop/VDD: 1.3493 % (at most 1), 9.44 mV at u_updater.u_scoreboard.g_rf[1].u_rf.u_macro (86.854, 46.32)

The clock slew is a cost of the shallower tree, whose fine gates lost
the two buffer levels below them; smaller groups or a stronger gate
would bring it back. The drop is worst where the supply stacks beside
the register files were taken out before routing, so the next grid keeps
its stripes clear of the macros' pin edges instead.

The run ended ``SIGNOFF FAIL rtb_slice`` after 66 minutes. Besides the
checks above, drc passed on the 48 of 238 windows that the deck ran (the
19,358 markers of 14 rules that stock blocks break too are not judged),
gatesim passed its items, and ``runs/signoff.csv`` was written with the
run's 18 figures (53.6 mW at full load, 7,918.6 um2 of cells, 431,400 um of
wire). The one further miss is the slice's own mutant draw, with 23 of 30
mutants caught (76.7% against a bar of 85%):

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   survivor 7: rtl/rtb_arm_queue.sv:29 ... stuck at 1, in the logic of u_arm.pick_any
   survivor 11: rtl/rtb_slice.sv:161: wake_retransmit stuck at 1
   survivor 15: rtl/rtb_clock_gate.sv:9: u_alloc.u_gate.test_enable stuck at 1

The top's draws, which CI runs, are caught at 28 of 30 and 20 of 20; the
slice's bench is the same testbench seen through one slice, and its
survivors still need tests. SIGNOFF FAIL also counts the checks whose pending
rows had gone stale. Those rows are removed, and the rows left for the
slice are structure, routing, ir, slack, clocks, electrical and mutants.
The run has not been repeated with the new list.
