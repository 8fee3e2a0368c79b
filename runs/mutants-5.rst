Fifth mutant record: idle clock gates
=====================================

The slice's function checks were run on the mended RTL with the close
scenarios on slice 0 (``signoff run signoff/rtb_slice.toml --only
lock,design,bench,coverage,mutants``, commit 13399c5). Bench and coverage
passed, and the draw reached both bars. The mutants check failed only on its
pending row:

.. code-block:: text

   all       26 of 30 caught, 86.7% (bar 85%)
   control   19 of 20 caught, 95.0% (bar 70%), 3 more proved equivalent

   survivor 9 (all)      rtb_slice_regs.sv:85   bit 18 of the reset value of u_regs.reg_rdata inverted
   survivor 11 (all)     rtb_slice.sv:163       wake_retransmit stuck at 1
   survivor 15 (all)     rtb_clock_gate.sv:9    test enable stuck at 1 at pin SE of u_arm.u_gate.u_icg
   survivor 18 (all)     rtb_round_robin.sv:96  u_release.u_pick.pick_index[2] stuck at 1 in 'i > int'(pick_index)'
   survivor 98 (control) rtb_retransmit.sv:514  '!job_lost' stuck at 1 in u_retransmit.line_ok

Mutant 7 (the replay FIFO's write pointer) and control mutant 108 (the close
hold's job compare) are now caught by ``reopen``, whose close scenarios on
slice 0 had failed on both when they were applied by hand.

Clock gates held open
---------------------

Slice survivors 11 and 15 keep the retransmit scheduler's and the arm
queue's coarse gates of ``u_slice0`` open in every cycle, and the top's
survivor 18 does the same to the egress arbiter's gate. A unit's gate is
open in every cycle in which one of its registers would change, so the extra
edges change nothing at a port. What they break is the plan's idle rule
(Power and test): in idle the coarse gates are closed, which is how idle
power stays under 15% of full load.

The sign-off bench cannot check this. The command's design check requires
that the bench never reaches inside the design (its item ``bench/inside``),
and the same bench runs on the synthesised and final netlists, where the
units' gates have no RTL names. The command builds the bench with Verilator,
and Icarus 13 does not compile it (the model package stops it), so there is
no Icarus path inside sign-off either.

We therefore added our own check beside the four-state reset check (``make
gate-idle``, and a step of ``make ci``). An Icarus bench drives the whole
block through one open, one three-beat store, one retransmit request and one
releasing ACK on pair 5 of every slice, plus a ring read of ``ID``. It
watches 42 coarse gates (nine a slice, and the dispatcher's, the egress
arbiter's, the top registers' and the wheel's three), and each of them
except the wheel's sweep and macro gates must pass at least one edge in that
traffic. After 200 quiet cycles it counts the edges of each gated clock over
one tick (4,096 cycles) with ``scan_en`` low. Each gate outside the wheel
must pass none, and each of the wheel's gates at most 520 (the plan's
longest sweep), with at least one edge at the sweep and macro gates. The run
takes about 1.7 s, build included. Some of the idle counts on the RTL:

.. code-block:: text

   GATE u_slice0.u_retransmit.u_gate     0 edges in 4096 idle cycles
   GATE u_egress.u_gate                  0 edges in 4096 idle cycles
   GATE u_wheel.u_restart_gate           4 edges in 4096 idle cycles
   GATE u_wheel.u_sweep_gate           266 edges in 4096 idle cycles
   GATE u_wheel.u_gate                 260 edges in 4096 idle cycles
   GATE PASS: 42 gates open under traffic and closed in 4096 idle cycles

Each mutant was applied by hand to a copy of the RTL, in ``u_slice0`` only
where the draw changes that instance (the copy's edit tests ``slice_id``).
The last row drops the ring read from a copy of the bench, to see the
traffic half of the check fail.

.. list-table::
   :header-rows: 1

   * - mutant
     - edit in the copy
     - failing line
   * - slice 11
     - ``wake_retransmit`` high in ``u_slice0``
     - ``GATE FAIL u_slice0.u_retransmit.u_gate passed 4096 clock edges in
       4096 idle cycles, expected none``
   * - slice 15
     - ``u_arm``'s ``scan_en`` high in ``u_slice0``
     - ``GATE FAIL u_slice0.u_arm.u_gate passed 4096 clock edges in 4096
       idle cycles, expected none``
   * - top 18
     - ``|half_valid`` replaced by 1 in ``u_egress.gate_on``
     - ``GATE FAIL u_egress.u_gate passed 4096 clock edges in 4096 idle
       cycles, expected none``
   * - none (bench without the ring read)
     - none
     - ``GATE FAIL u_regs.u_gate never opened during traffic``

The first three copies are kept as a self-test case
(``tests/cases/gate_idle_held_open``, part of ``make own-checks-selftest``),
which requires each copy to fail on its own gate. It passes.

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - after
   * - slice 11, slice 15, top 18
     - survive the draw, and no check of the project sees them
     - survive the draw (the sign-off bench is unchanged), and fail the idle
       clock gate check

The command still counts these three as survivors, so its scores stay as
above. They are argued, not proved, to change power only.

Other survivors
---------------

No test was written for these, because the interface specification fixes
no behaviour that they break.

* Slice 9: no register read reaches a slice between its reset and the first
  load of ``reg_rdata``, because the ring node passes a request on only with
  ``core_ready`` and a core reset clears the top's read path, so the reset
  value never reaches a port (as argued in "Fourth mutant run").
* Slice 18: the mutant makes release skip up to four pairs after a pick
  whose index has bit 2 clear, until the picker wraps, and the
  specification fixes no order or latency of release among waiting pairs.
  Release masks a pair in flight out of the picker's requests, which hides
  the skip when one other pair keeps it busy. ``release_in_turn``, moved by
  hand to slice 0 and run on a copy with the mutant in ``u_slice0``, still
  passed, so the change was dropped. The picker alone does pass over a
  waiting request. With requests 0, 1 and 5 held in an Icarus run of the
  mutated ``rtb_round_robin``, it picks 0, 5, 0, 5 (0, 1, 5, 0 on the RTL).
* Control 98: ``job_lost`` repeats the other two terms of ``line_ok``.
  Before a free of the streamed descriptor, its ``in_ring`` bit cannot be
  set again once the write front has cleared it, and after the free
  ``seg_entered`` marks the same segment entry (as argued in "Fourth mutant
  run").
* Top control 96 (``ahead_req`` stuck at 1 in ``da_req`` of
  ``u_slice1.u_release``): release then asks for the descriptor port in
  cycles in which it has nothing to read, and such a grant loads nothing.
  The port's turn-taking then gives the retransmit scheduler every other
  free cycle instead of every one. The specification fixes no rate or
  latency for retransmit reads or replays.

Bench runs
----------

The sign-off bench is unchanged by this work, and both levels' bench runs
pass on this branch. The slice's first attempt lost its Verilator build to
a termination from outside the run after 16 minutes, and the table gives the
second.

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - bench time
   * - ``signoff run signoff/rtb_top.toml --only lock,design,bench -j 4``
     - PARTIAL, lock, design and bench pass (16 of 16 items), 115.21 Gb/s,
       900.09 events per us
     - 1,404 s
   * - ``signoff run signoff/rtb_slice.toml --only lock,design,bench -j 4``
     - PARTIAL, lock, design and bench pass (15 of 15 items, the slice
       tested as ``dut.u_slice0`` to ``dut.u_slice3``), same figures
     - 1,760 s

Not run: the command's mutant draw at either level (the sign-off bench did
not change, so its counts stand), ``make ci`` as a whole, and the rest of
``make own-checks-selftest``, which needs the final layouts. The idle clock
gate check runs on the RTL only. It names RTL instances, so it cannot run
on a netlist.
