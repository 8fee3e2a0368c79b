Own checks on the routed slice
==============================

The slice-only checks ran on run slice-10b's final netlist, parasitics and
database (finished without the ECO). The checks that need the top's final
outputs (flat timing across the hierarchy, skew across levels, the SLVT
share of both levels, idle power and the top's scan shift) did not run,
since the top has no routed database yet.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - scan shift, four slice chains
     - pass
     - 2,769 to 2,770 flops a chain, 256 bits shifted through each
   * - skew within the slice, SS
     - pass
     - 74.8 ps over 11,086 sinks, 336.2 to 411.0 ps (limit 80)
   * - insertion inside the slice, SS
     - fail
     - 411.0 ps at ``dw_data[60]`` (plan's budget 330)
   * - skew and insertion, FF
     - pass
     - 59.0 ps, 273.0 ps
   * - starting utilization
     - pass
     - 53.10% (target 53% +/- 1 point)
   * - final utilization
     - no bar
     - 61.12%, 50,976 cells

.. code-block:: text

   PASS slow slice skew 74.8 ps over 11086 sinks, 336.2 to 411.0 ps (limit 80.0)
   FAIL slow slice insertion 411.0 ps at dw_data[60]$_DFF_P_/CLK (limit 330)
   PASS rtb_slice starting utilization 53.10% ((6326.67 + 4915.68) / 21173.6 um2, target 53% +/- 1 point)
        rtb_slice final utilization 61.12% ((8025.20 + 4915.68) / 21173.6 um2, 50976 cells)

The scan shift check first failed to compile the routed netlist, because
the kit ships no simulation model of the SLVT buffers and clock gates that
the tree uses. They are now simulated as their RVT twins. The tree's
insertion of 311 to 361 ps at the tree stage (placement parasitics) came
out at 336 to 411 ps with extracted parasitics, so the shallower tree is
still 81 ps over the plan's 330 ps inside a slice.
