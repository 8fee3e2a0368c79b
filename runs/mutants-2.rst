Second mutant run
=================

The second mutant run (``signoff run signoff/rtb_top.toml --only
lock,design,bench,mutants``, three cores on a loaded machine, RTL of commit
e006970) used the bench with the first set of new scenarios described
below. It passed both bars in 3,149 s. All 30 mutants drawn over all
modules were caught (11 more were set aside by the command's rule and
redrawn), and 16 of the 20 drawn in control logic (one more was proved
equivalent). The draw is the same as in the first run, so each old
survivor was drawn again, some under a number one lower.

.. code-block:: text

   survivor 96 (control)  rtb_retransmit.sv:534  u_slice0 job_freed stuck at 1
   survivor 99 (control)  rtb_round_robin.sv:94  u_slice3 scheduler picker, pick_valid
                                                 inverted in 'take && pick_valid'
   survivor 102 (control) rtb_timer_wheel.sv:109 start stuck at 1, in the logic of sweep_rto
   survivor 109 (control) rtb_desc_table.sv:27   u_slice0 b_first stuck at 1 in '!b_first'

All four are first-run survivors. Survivor 96 cannot be caught (see
below). The new scenarios missed the other three because each of these
mutants sits in one instance or one register, while our hand-applied copies
had changed every instance or both registers. The bench was changed again
for them (see the last section).

Old survivors and the scenarios that kill them
----------------------------------------------

The bench already has the twelve runs that the sign-off command allows, so
every new scenario was added at the end of an existing run. We applied each
mutation by hand to a copy of the RTL, built the bench on it and ran the run
that should catch it. A mutation of one instance was applied to that
instance alone, and one of a single loop index at more than one index. The
clean copy passes all twelve runs. The lines for 26, 28, 94 and 104 were
taken with the first set of scenarios, and the later changes left those
scenarios as they were, apart from the third pair and the RTO change in the
long sweep.

.. list-table::
   :header-rows: 1

   * - first run
     - mutation as applied
     - run
     - failing line
   * - 6
     - ``req_pair[k ^ 2]`` for slice 1 pair 20, and for slice 2 pair 63
     - ``timer``
     - ``no second timer replay of pair 84 within RTO + 2 ticks of the
       first in cycle 24985``; ``no timer replay of pair 191 within RTO + 2
       ticks of its restart in cycle 33763``
   * - 26
     - segment match stuck at 0 for descriptor 100, 30 and 200
     - ``wrap``
     - ``egress replay of pair 228 seq 0x09f4e20f len 11 started 630 lines
       after it was written`` (100); the same for pair 222 at 699 lines
       (30); ``egress byte 0 of beat 0 differs, 0xa3 instead of 0x98,
       packet pair 10 seq 0x269a28f3 len 5`` (200)
   * - 28
     - segment clear inverted for descriptor 100, 30 and 200
     - ``wrap``
     - ``refetch port 0: pair 36 seq 0x24d47d30 len 14 is still in the ring
       (90 lines since it was written)`` (100); pair 30 at 159 lines (30);
       pair 10 at 179 lines (200)
   * - 94
     - EXPIRIES clear value 0x40000000
     - ``timer``
     - ``register 0x0008 reads 0x40000000, expected 0x00000000``
   * - 97
     - ``job_freed`` stuck at 1
     - all twelve
     - none, every run passes (see below)
   * - 100
     - ``take && !pick_valid`` in slice 3's scheduler picker
     - ``idle``
     - ``second trigger of pair 203 served before the waiting pairs 205 and
       207``
   * - 103
     - ``sweep_rto`` loaded in every cycle
     - ``timer``
     - ``pairs 2 and 148 restarted in one sweep expired 8071 cycles apart``
   * - 104
     - ``tick_pending`` cleared when ``start`` is low
     - ``timer``
     - ``pair 0: no timer replay within RTO + 1 ticks of the one in cycle
       57463``
   * - 110
     - ``!b_first`` stuck at 0 in slice 0's port A grant
     - ``idle``
     - ``block not idle after 10000 cycles: credits pending 0, replays
       pending 46 pair 62: 46 packets of the trigger in cycle 4097`` (slice 0's
       scheduler and release both stop)

The scenarios:

* 6: each slice stores one packet on every pair while the slice whose
  restart request the mutant reads is quiet, pair 63 first. Every pair needs
  a timer replay within RTO + 2 ticks, and a second one within RTO + 2 ticks
  of the first. The second replay matters, because a timer armed by earlier
  traffic can still give the first one.
* 26 and 28: in two rounds, pairs 0 to 62 of every slice fill 189
  descriptors with one-beat packets. A trigger replays all of them while they
  are in the ring, where they must leave on egress (28). Pair 63 then
  overwrites the ring, one-byte ACKs restart the timers, and the expiries
  must refetch every packet with near clear (26). Two rounds are needed
  because the pairs' list tails hold no packet: descriptor 200 was caught
  only in the second round.
* 94: once every timer has fired, a write to EXPIRIES must leave it at 0.
  The clear had never been exercised.
* 100: on every slice, pair a is taken while another replay holds the
  streamer, then triggers of c and d and a second one of a wait together.
  Served in turn, c and d leave before a again.
* 103 and 104: all 256 pairs store a packet just after a sweep, so they all
  expire in one later sweep, and link events for the slice being swept make
  each expiry wait 16 cycles. That sweep runs about 4,500 cycles, past the
  next tick. Under 104 the next tick's sweep is lost, and pair 0, served
  early in the long sweep, expires a tick late. For 103, pairs 2, 148 and 254
  are restarted just before the long sweep, and RTO reads 3 while the sweep
  reaches pair 148 and 1 before and after. All three must expire in the same
  later sweep.
* 110: the mutant grants neither reader when both ask and the scheduler had
  the last grant, so both wait for ever. On every slice, one pair replays 48
  packets while 32 others each have one packet released, and FREE must come
  back to 192.

Survivor 97 (96 in this run) changes nothing that the ports can show, so
no test can kill it. Before a free of the streamed descriptor,
``seg_entered`` and the descriptor's ``in_ring`` clear come on the same
edge, because both follow the write front into the packet's first segment.
A free cannot come before the job starts without the walk seeing it, since
``freed_now`` blocks the job start. ``job_freed`` therefore only picks
between two tests that agree.

Bench changes after the run
---------------------------

After the run, the scheduler order scenario was repeated on all four
slices, the descriptor port scenario was added to ``idle``, and the long
sweep got pair 148 and the RTO change. The first set had checked the order
on slice 1 only, and had met the port tie only by chance on slice 3 of the
timer run. It had also applied the sweep mutant to both ``sweep_tick`` and
``sweep_rto``, where the drawn mutant changes ``sweep_rto`` alone.

With these changes each of the three is caught by hand, as the table
shows. The same command was then run on the final bench, with coverage
added (``--only lock,design,bench,coverage,mutants``, 3,737 s on three
shared cores). It caught 30 of 30 mutants over all modules and 19 of 20 in
control logic, with one more proved equivalent. The three are caught with
the lines in the table, in ``idle`` (99 and 109) and ``timer`` (102).
Survivor 96 is the only one left.

.. code-block:: text

   survivor 96 (control)  rtb_retransmit.sv:534  u_slice0 job_freed stuck at 1
