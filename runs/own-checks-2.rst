Flat timing, clock tree, utilization, Vt, idle power and top scan checks
========================================================================

These checks cover what the sign-off command leaves out: timing and clock
skew of the flat block (top and four slice copies in one sta session),
utilization by the plan's definition, the SLVT share, idle against
full-load power, and the scan shift through the top's 18 chains. Each
script prints one PASS or FAIL line per item with its figure and limit,
and exits non-zero on a failure, a missing tool or input, a line it does
not understand or a crash. ``make own-checks`` runs them all on each
level's final outputs, and ``make own-checks-selftest`` requires each to
fail on its bad input (both in ``flow/checks.mk``).

No routed top existed when the scripts were written, so they were run on
development inputs: the top's placed database (no clock tree) written out
as a netlist, a finished slice from an older RTL (``SACK_BLOCKS`` = 3), and
parasitics that OpenROAD estimated from placement for both, since
extraction of that slice database gave no wires. The figures below show
that the scripts work. They say nothing about the design.

Checks
------

.. list-table::
   :header-rows: 1

   * - script
     - measures
     - limit
   * - ``scripts/flat_timing.sh timing`` (``flat_timing.tcl``)
     - setup WNS and TNS at SS, hold at FF, flat, with the top's functional
       SDC; the worst paths through a slice's pins
     - slack >= 0
   * - ``scripts/flat_timing.sh clock`` (``clock_tree_check.tcl``)
     - late clock arrival of the rising edge at every register and SRAM
       clock pin on ``clk``, at SS and FF, flat and for one slice alone
     - 80 ps in a slice, 100 ps across levels, 595 ps insertion (330 ps
       for a slice alone)
   * - ``scripts/utilization.tcl``
     - starting utilization from the synthesis netlist, final utilization
       from the final database
     - 53% +/- 1 point at the start
   * - ``scripts/vt_share.py``
     - Vt of every standard cell in the top and four slice copies
     - SLVT at most 28%
   * - ``scripts/idle_power.sh`` (``idle_power_activity.py``,
       ``idle_power.tcl``)
     - standard-cell power, clock tree included, in the bench's idle and
       full-load windows
     - idle at most 15% of full load
   * - ``scripts/scan_shift_sim.sh top``
     - 256 random bits through each of the 18 chains of the top's final
       netlist with the slice's final netlist inside
     - every bit out, with the chain's polarity

How the figures are taken
-------------------------

Flat timing reads both final netlists, links ``rtb_top``, and reads the
top's SPEF and the slice's SPEF once for each copy with ``-path
u_sliceN``. Each corner has its own session with its Liberty for all three
Vts and the macros' typical view. The top's SDC is read with
``clock_tree_built`` set. A slice that stays a black box, a driven net
without parasitics, an SDC name that matches nothing, or a session that
stops before its summary fails the run. Because the SDC takes its port
budgets from the mean clock arrival of every register in the session, the
flat run's I/O budgets count the slices' registers too.

Skew is the spread of the late arrivals (derated, propagated from the
``clk`` port) over a group of sinks. Clock gates are part of the tree, not
sinks. The SRAM clock pins are sinks in every group. Insertion is the
largest late arrival.

Starting utilization uses the synthesis netlist's standard cells and own
macros at their LEF footprint, which equals the Liberty area for the
standard cells and is what the plan uses for the macros (the macros'
Liberty areas are about 2% smaller). The placeable area is the slice's
core, or for the top the spine between the west slices' east edge and the
east slices' west edge, from the lowest to the highest slice edge. Final
utilization counts every standard cell of the level except fill and decap
(taps and the top's repeaters in the bands included) and its own macros,
over the same area. It has no bar.

Idle power simulates the top-level bench (``+test=workload``, seed 1) on
the RTL in Verilator with SAIF output. The SAIF writer counts from time
zero whenever the dump starts, so the bench is run four times, stopped at
each window edge, and each window's toggles and high time are the
difference of two runs. The final netlists' registers keep their RTL names
less the cell type suffix (``u_ingress.beat_handle[4]$_DFF_P_``), and an
unpacked array that meets a port is flattened with element 0 in its top
bits, so both forms are looked up. Each matched register's output, each
macro output and each input port gets the window's density and duty (a QN
output gets the inverse duty). sta propagates the rest through the logic,
and through each clock gate as the clock's density times the enable's
duty, so the enables of the synthesis clock gates, which have no RTL name,
are estimates that assume independent inputs. Power is read at TT with the
extracted parasitics. Standard-cell power is the sequential, combinational
and clock groups, so macros are left out.

Results on the development inputs
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - note
   * - flat timing, SS setup
     - FAIL, WNS -3,595.7 ps
     - the placed top has no clock tree, so its registers see the clock
       about 3 ns before the slices' registers
   * - flat timing, FF hold
     - FAIL, WNS -2,489.9 ps
     - same cause
   * - clock tree, flat, SS
     - FAIL, slice skew 110.2 to 117.5 ps, 4,375.8 ps across levels,
       insertion 4,860.5 ps
     - the top's clock is one unbuffered net
   * - clock tree, flat, FF
     - PASS slice skew 75.9 ps, FAIL 3,309.6 ps across levels, insertion
       3,726.0 ps
     -
   * - slice alone, SS
     - FAIL, skew 106.9 ps, insertion 567.8 ps
     - the placement estimate of the clock wires; the slice's own final
       report gives the same 567.8 ps at the same SRAM clock pin
   * - slice alone, FF
     - PASS skew 75.9 ps, FAIL insertion 338.5 ps
     -
   * - starting utilization, slice
     - PASS, 53.03%
     - (6,313.31 + 4,915.68) / 21,173.6 um2, the current synthesis
   * - starting utilization, top
     - PASS, 53.76%
     - (2,222.84 + 702.24) / 5,441.1 um2, spine 16.416 x 331.448 um
   * - final utilization
     - slice 62.56%, top 58.17%
     - the top's from its placed database
   * - SLVT share
     - PASS, 0.00% of 213,026 cells
     - every cell RVT
   * - idle power
     - FAIL, 73.58% (38.355 of 52.130 mW)
     - 98.8% of registers annotated; see below
   * - top scan shift
     - FAIL, no ``build/rtb_top/scan_chains.txt``
     - no stitched top yet; see below

A slice's skew read 110 to 118 ps at SS in the flat run against 106.9 ps
alone, most likely because the top's unbuffered clock net gives the
slice's clock pin a slower edge than the slice's SDC driver does (not
traced further). The flat figure is the one that counts.

The flat runs' worst paths across a slice boundary were the slices'
credit and replay valid flops into the top's clock gate enables (setup)
and the top's register bus flops into the slices' register request flops
(hold), as expected with an ideal top clock against the slices' built
trees.

In the idle power run, 48,440 of 49,045 registers, all 2,368 macro
outputs and all 1,172 input ports were annotated. The unmatched registers
are synthesis names without an RTL signal and registers of the older
slice RTL that the current bench no longer has. The clock gates do stop in idle (their enables propagate to duty 0), but
the clock tree and the flops on ungated clocks keep most of the power:

.. code-block:: text

   full load: standard cells 52.130 mW (registers 21.685, logic 6.895, clock tree and gates 23.550), macros 101.410 mW
   idle: standard cells 38.355 mW (registers 16.800, logic 0.208, clock tree and gates 21.347), macros 101.050 mW
   FAIL idle standard-cell power 73.58% of full load (38.355 of 52.130 mW, limit 15%)

The slices carry nearly all of the idle figure. A slice alone, annotated
the same way, read 3.77 mW in its registers and 5.67 mW in its clock tree
while idle, so the four copies make about 37.8 of the 38.4 mW. The routed
design has to be measured before this says anything about the 15% bar.

Bad inputs
----------

Each bad input is small and kept under ``tests/cases``, or is made at test
time from a good input in the build folder.

.. list-table::
   :header-rows: 1

   * - script
     - bad input
   * - flat timing
     - a top SPEF that does not exist; and the slice SPEF with every
       capacitance times 20 (``tests/cases/scale_spef.sh``)
   * - clock tree
     - the slice alone with the same heavy SPEF
   * - utilization
     - ``tests/cases/utilization/rtb_slice_small.v``, a two-cell slice
       synthesis netlist, with the slice's final database
   * - Vt share
     - ``tests/cases/vt_share``, four of ten slice cells in SLVT
   * - idle power
     - the activity table with the idle window's columns replaced by the
       full-load window's
   * - top scan shift
     - ``tests/cases/scan_top``, a small top and slice with 18 chains, with
       chain 17's second flop fed straight from ``scan_in[17]``

The failing lines of the self-test on the development inputs:

.. code-block:: text

   FAIL input build/checks/selftest/missing.spef is missing
   FAIL slow setup WNS -14905.7 ps, TNS -164540558.0 ps (limit 0)
   FAIL fast hold WNS -8708.1 ps, TNS -31326828.4 ps (limit 0)
   FAIL slow slice skew 1374.1 ps over 11066 sinks, 2303.2 to 3677.3 ps (... limit 80.0)
   FAIL slow slice insertion 3677.3 ps at dw_data[84]$_DFF_P_/CLK (limit 330)
   FAIL rtb_slice starting utilization 0.00% ((0.34 + 0.00) / 21173.6 um2, target 53% +/- 1 point)
   FAIL SLVT share 38.10% of 42 standard cells (limit 28%)
   FAIL chain 17: 2 flops, 142 of 256 bits wrong, first at cycle 2
   FAIL idle standard-cell power 100.00% of full load (52.130 of 52.130 mW, limit 15%)

On two cores, ``make own-checks`` took 37 minutes on these inputs, 8 of
them to build the bench again after the bench sources changed, and the
self-test took 20. A flat session spends about four minutes loading,
half of it on the SDC, whose mean-arrival budgets update the whole timing
graph.

Not checked yet
---------------

* The scan shift through the real top has not been run, because the top's
  chains are not stitched yet. The top variant passed all 18 chains of the
  small case in ``tests/cases/scan_top``, which has four slice copies and
  one top chain on ``ring_clk``. The slice variant, run again on the
  finished slice after the change, passed its four chains (2,765, 2,764,
  2,765 and 2,765 flops) in 9 minutes. Through the top, Icarus will need
  about four times that.
* The flat runs cover the functional mode only, and no figure here rests
  on an extracted SPEF.
* Activity of the synthesis clock gates' enables and of all logic between
  registers is propagated by sta, not simulated, so the idle figure is an
  estimate. A gate-level simulation of the final netlists in the bench
  would replace it. Icarus took 9 minutes for 3,000 shift cycles of one
  slice, against 12,600 cycles of the whole block for the workload.
