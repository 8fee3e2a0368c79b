Top routability and clock tree
==============================

With each slice's spine pins spread along 150 um of its spine edge and the
slice event word cut to 174 bits (review finding 17), the top was placed
again at the same 53% spine (16.416 um by 331.452 um, starting utilization
52.9% from the outline's synthesis figure of 2,176.53 um2 of cells and
702.24 um2 of macros). The slice views came from the slice's placed and
then its clock-tree database, not from a routed slice.

.. list-table:: Global routing trials on the top's placement
   :header-rows: 1

   * - run
     - change
     - overflow
   * - top-place-1
     - pins clustered in 60 um, 238-bit event word, 5 rounds
     - 40,911 (M6 31,043)
   * - top-place-2
     - pins along 150 um, 174-bit event word, 5 rounds
     - 17,503 (M6 17,231)
   * - top-place-2
     - the same placement, 30 rounds
     - 0
   * - top-place-2
     - M6 adjustment 0.3, 5 rounds
     - 0
   * - top-place-2
     - M6 adjustment 0.5, 5 rounds
     - 69,275
   * - top-place-3 to 5
     - 30 rounds in the flow
     - 0 (M2 24%, M6 12%, M7 16% used)

The 17,503 of top-place-2 came from a single 2D edge of zero capacity at
the south-west slice's corner with the channel (``ev_data[36]``), left
over after five rounds. Layer assignment then put the band buses on M6.
Thirty rounds clear it, so the flow uses thirty. The first placement
could not be judged the same way (30 rounds had not finished after 32
minutes), so its overflow is taken as real congestion that the pin spread
and the shorter event word removed.

Three placement fixes came with it: the spine's rows end at the bands
(legalisation had put 44 output registers in band rows across the spine),
port buffers stand only on the ingress and refetch ready ports (buffering
every port put about 2,000 cells in the windows), and the mirrored south
slices sit 4 nm lower so that their M4 pins are on track (pin access
failed on ``u_slice2/clk`` and ``u_slice3/clk`` with DRT-0073 at 1 to 4 nm
off track).

Run top-cts-1 (on the slice's clock-tree view) stitched two chains (4,361
flops on ``clk``, 162 on ``ring_clk``) and built the tree. The top's tree
measures the gap between the slices' registers and its own and adds
``BUFx12`` stages at its root to close it (five here).

.. code-block:: text

   slow corner                       arrival (ps)
   slice clock pins                  259 to 260
   slice registers (pin + view)      about 582
   top registers on clk              594 to 675
   after repair: setup WNS -145.5, TNS -1,403; hold +8.1; 1,220 hold buffers

The worst setup paths are ``rf0_valid`` and ``rf1_valid``: the north
slices' refetch valid runs about 370 um south over the slices to its
pins, against the top's 55 ps share of that budget, which the flow cannot
close. The slices' clock pins are reached at 259 ps against the plan's
220 ps, and the top's own registers at up to 675 ps, over the 595 ps
insertion limit. A global route on the tree-stage database left one
unresolved 2D edge at the west slice edge (6,078 of M6 overflow).

Not run yet: detailed routing, fill, extraction, GDS and sign-off of the
top.
