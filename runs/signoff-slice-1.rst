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
