Fourth mutant run: the slice's own draw
=======================================

The slice is signed off with the top's bench, which tests it where it
stands (instance ``dut.u_slice0``, the mutant applied to every copy of
``rtb_slice``). In the slice's first whole sign-off run this draw caught 23
of 30 mutants over all modules, against a bar of 26, and 18 of 20 in
control logic. The survivors were:

.. code-block:: text

   7 (all)        rtb_arm_queue.sv:29    pick_any, index of the node over pairs 62 and 63 stuck at 1
   8 (all)        rtb_slice_regs.sv:85   reg_rdata reset value, bit 18 inverted
   11 (all)       rtb_slice.sv:161       wake_retransmit stuck at 1
   15 (all)       rtb_clock_gate.sv:9    test_enable stuck at 1 at the arm queue's gate
   17 (all)       rtb_round_robin.sv:96  release picker, pick_index[2] stuck at 1 in the pointer update
   20 (all)       u_updater.open_vec     a close also clears the open bit of pair 32
   22 (all)       u_retransmit.cursor    bit 1 of the cursor written for pair 50 inverted
   97 (control)   rtb_retransmit.sv:497  '!job_lost' stuck at 1 in line_ok
   101 (control)  rtb_retransmit.sv:471  cursor of pair 7 never written ('done_write' stuck at 0)

Mutants 20, 22 and 101 each change one slice-local pair only, and no run
had used that pair in the way that shows it. Mutants 7 and 17 need a pair to restart or to get release work twice
with no other pair of its slice in between, which the mixed traffic of the
existing runs never gives.

New scenarios
-------------

Each scenario checks a rule of the interface specification for every pair
or for a neighbouring pair, and was added at the end of an existing run,
since the bench already has the twelve runs that the command allows. Each
mutation was applied by hand to a copy of the RTL, the bench was built on
it, and the run that should catch it was run. The clean copy passes all
twelve runs.

.. list-table::
   :header-rows: 1

   * - mutant
     - scenario
     - run
     - failing line
   * - 7
     - pairs 61 and 63 of every slice store one packet and get no ACK,
       while pair 62 stores a packet every 500 cycles (RTO 1); both must
       expire within RTO + 2 ticks of their own store
     - ``timer``
     - ``no timer replay of pair 63 within RTO + 2 ticks of its store in
       cycle 66588, with pair 62 restarting``
   * - 17
     - slice 2 is full when pair 25's ACK for its 191 packets arrives among
       one-byte ACKs for pair 24 in every cycle; the freed descriptors
       must come back in time
     - ``short_pkt``
     - ``in2_tready low where it must be high``
   * - 20
     - pair 40 of every slice closes while the other 63 pairs of its slice
       are open, then each of those stores a packet
     - ``reopen``
     - ``STORED of slice 0 reads 130, expected 131``
   * - 22, 101
     - every one of the 256 pairs stores three packets and gets three
       retransmit requests in turn: the second goes on from the cursor that
       the first left, and the third replays nothing; 512 replays in all
     - ``reuse``
     - 22: ``block not idle after 10000 cycles: ... replays pending 1 pair
       178``; 101: ``egress replay of pair 7 seq 0x11abcf08 len 6 with
       timer bit 0 that no trigger of that kind asked for``

Under 7 the arm queue, after granting pair 62, grants pair 63 instead of a
second request of pair 62, so every store of pair 62 restarts the timer of
pair 63. Under 17 release takes pair 24 again and again, because its pointer
skips pairs 25 to 28 after it, and pair 25's descriptors stay in use while
the ACKs for pair 24 go on.

Open
----

Mutants 8, 11 and 15 cannot be caught by a test at the top's ports.

* 8 changes the slice's read data only between reset and the first read.
  The top takes a slice's read data two cycles after its request and only
  then. No request reaches a slice in reset: the ring node passes a
  request on only with ``core_ready``, which rises in the cycle in which
  the slices leave reset and reaches the ring side through its
  synchroniser, and a core reset clears the top's read path before it
  reaches the slices.
* 11 and 15 hold a unit's coarse clock gate open (the retransmit
  scheduler's and the arm queue's). The gate is open in every cycle in
  which a register of the unit would change, so a gate held open changes
  power and nothing at a port. A checker that watched the gated clocks
  inside the design would see both, but the command's rules do not let the
  bench reach inside ``dut``, and the same bench runs on the synthesised
  and final netlists, where those names do not exist. No such checker was
  written, and both stay argued, not proved, like survivor 18 of the third
  run.

Control mutant 97 drops ``job_lost`` from the streamer's line check.
Before a free of the streamed descriptor its ``in_ring`` bit cannot be set
again once the write front has cleared it, and after a free ``seg_entered``
marks the same segment entry, so the term repeats what the other two give.
It is argued, not proved, like ``job_freed`` in the second run.

Result
------

The slice's draw was then run on the new bench (``signoff run
signoff/rtb_slice.toml --only mutants -j 2``, 1,490 s, beside the top's
run on two more cores). The draw is the same, and each of the five mutants
above was caught by the run named in the table.

.. code-block:: text

   all       27 of 30 caught, 90.0% (bar 85%)
   control   19 of 20 caught, 95.0% (bar 70%), 3 more proved equivalent

   fail pending/*: nothing fails under the pending row rtb_slice:mutants: remove the row

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - all
     - 23 of 30 (76.7%)
     - 27 of 30 (90.0%)
   * - control
     - 18 of 20 (90.0%)
     - 19 of 20 (95.0%)

The mutants check now fails only on its pending row, which must be taken
out of ``signoff/pending``. Survivors 8, 11 and 15 (all) and 97 (control)
are left, for the reasons above.

The top's checks were run on the same bench (``signoff run
signoff/rtb_top.toml --only bench,coverage,mutants -j 2``, 4,231 s for the
mutants). All twelve runs pass with the workload figures unchanged (115.21
Gb/s, 900.09 events per us), coverage is 97.96% of lines and 97.59% of
branches, and the top's draw caught 28 of 30 and 20 of 20, as in the third
run. Its survivors are again the third run's 7 (``u_slice2`` arm_valid
reset value) and 18, although the idle run was changed for 7 after that
run. This was not looked into here.

The new scenarios have not been run at gate level, and the slice has had
no whole sign-off run on this bench.

Top survivor 7
--------------

The top's draw does not apply survivor 7 as the third run did by hand.
The reset branch at ``rtb_retransmit.sv:337`` reaches the draw as a
multiplexer (``rst ? 0 : next``), and the mutant inverts that
multiplexer's output. ``arm_valid`` of ``u_slice2.u_retransmit`` is
therefore inverted in every cycle, not only in reset: it is high from
reset on and low only in the cycle after a walk that a timer expiry began.
The arm queue then restarts the timer of ``arm_pair``, the pair of the
slice's last walk, every few cycles, and that timer never fires. In the
idle run no pair holds a packet while RTO is 1, so EXPIRIES stays 0 and
the run passes. The draw applies the mutant to ``u_slice2`` alone, the
idle run is one of the twelve it runs, and its resets and clocks are
those of the bench's own runs, so none of these was the cause. The
draw's own build of the bench passes the idle run with this mutant.

The idle run now ends with a case taken from the timer rule of the
specification. A timer is restarted only by a store, an ACK that moves
the edge and a served expiry, and a pair with outstanding packets sees an
expiry within RTO + 2 ticks of its last restart. With RTO at 1, pair 25
of every slice stores one packet and gets a retransmit request (flags
bit 3, edge unchanged), and is acknowledged only after a timer replay.
The walk for the request is the last one its slice makes, so under the
mutant pair 153 is restarted from then on:

.. code-block:: text

   BENCH FAIL no timer replay of pair 153 within RTO + 2 ticks of its store in cycle 18973, after a retransmit request [cycle 31862]

The idle run was run alone with the bench's simulator command on four
builds: the RTL, the draw's mutated netlist (with ``+signoff_mutant=7``
and without), and two copies of the RTL with the mutation in ``u_slice2``
only, one in the draw's form and one as the reset value alone.

.. list-table::
   :header-rows: 1

   * - build
     - before
     - after
   * - RTL, or the draw's netlist with no mutant
     - pass (21 us)
     - pass (30 us)
   * - draw's netlist, mutant 7
     - pass
     - fail in cycle 31862
   * - RTL copy, mutant 7 in the draw's form
     - pass
     - fail in cycle 31862
   * - RTL copy, reset value of ``arm_valid`` alone
     - fail, EXPIRIES reads 1 (third run)
     - fail, EXPIRIES reads 1

The RTL also passes with random initial values (``+verilator+rand+reset+1``,
seeds 1 and 2). The other eleven runs do not call the new case and were
not run again, nor was the top's draw, and the case has not been run at
gate level.
