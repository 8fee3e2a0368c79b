Whole sign-off run of slice-16
==============================

Slice-16 is the slice on the mended RTL (run record "RTL fixes after the
freeze"), built with ``make slice-gds slice-scan-sim``. Its whole sign-off
run (``signoff run signoff/rtb_slice.toml -j 3 --record``, 17,972 s beside
the top's detailed route, hold stage and sign-off) ended ``SIGNOFF FAIL
rtb_slice`` with 24 checks passed and three failed:

.. code-block:: text

   FAIL  slack    fail output_setup/func/SS: -0.006409 ns (at least 0), rf_data[86]$_DFF_P_/QN to rf_data[86]; 4 of 426 endpoints miss, by 0.01706 ns in all
   FAIL  clocks   fail slew/func/TT: 63.226 ps (at most 60), dw_data[63]$_DFF_P_/CLK; 2 of 11507 pins over
   FAIL  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The setup miss is an output path from the ``rf_data[86]`` flop through an
INVx1 and a BUFx2 to the pin (126 + 73 + 72 ps), against the 800 ps
budget counted from the registers' mean clock arrival (368.5 ps); the
launching flop's clock comes 9 ps after that mean. The flow's swap ECO
read -6.6 ps before and +5.6 ps after its swaps on its own extraction of
the routed slice, and swaps only on paths under 0 ps, so sign-off's
extraction of the final layout was left no margin. The clock slew miss
is at two register clock pins (slice-13 read 52.9 ps at TT). Both need a
slice run, which changes the slice's GDS and views and so the top, and
there was no time for one.

The mutant draw is new, since the RTL changed. Its survivors and the
reasons argued for each are in ``signoff/pending`` (``rtb_slice:mutants``);
three of them (7, 18 and 108) need better tests, which were not written.

Figures that passed, against slice-13, the last whole slice run recorded
here:

.. list-table::
   :header-rows: 1

   * - figure
     - slice-13
     - slice-16
   * - cells at synthesis
     - 41,513
     - 44,074
   * - setup slack, functional, SS
     - +1.1 ps
     - -6.4 ps (four outputs)
   * - hold slack, FF
     - +7.1 ps
     - +2.5 ps
   * - power on the workload window, TT
     - 56.1 mW
     - 56.4 mW
   * - wire length
     - 446,261 um
     - 455,562 um
   * - bench, coverage, gate-level simulation, equivalence, DRC, LVS, IR
     - pass
     - pass

The project's own checks on slice-16 inside top-16 (``make own-checks``)
read a skew of 47.6 ps at SS and 51.9 ps at FF within the slice (limit
80 ps) and an insertion of 396.5 ps at SS and 267.4 ps at FF inside it,
over the plan's 330 ps at SS.
