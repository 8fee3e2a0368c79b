First coverage measurement
==========================

Line and branch coverage of the RTL was measured with ``signoff run CONFIG
--only lock,design,bench,coverage`` at both levels, on the RTL of commit
e006970, first with the bench as it stood and then with the scenarios below
added. The slice level counts the four slice instances of the top-level
bench as one module. Both levels were already above the 90% bar before any
change, so the bench work went into the mutant survivors (see the second
mutant record), and the figures moved only a little.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines
     - branches
   * - rtb_top
     - before
     - 97.73% (1,207 of 1,235)
     - 97.31% (506 of 520)
   * - rtb_top
     - after
     - 97.90% (1,209 of 1,235)
     - 97.50% (507 of 520)
   * - rtb_slice
     - before
     - 98.96% (859 of 868)
     - 98.31% (348 of 354)
   * - rtb_slice
     - after
     - 98.96% (859 of 868)
     - 98.31% (348 of 354)

The top level's after figures come from the final bench, and a run with
the bench before its last changes (the order scenario on all four slices,
the descriptor port scenario and the RTO change in the long sweep) gave the
same points. The slice level's after figures were measured with that
earlier bench only. The last changes add scenarios at the end of runs, so
they can only add points there. The new points at the top level are the
EXPIRIES clear. The slice level gained none.

Runs
----

The sign-off command takes at most twelve bench runs, and the bench already
had twelve. We therefore added no run and put each new scenario at the end
of the run whose subject it shares. Every scenario checks its results
against the reference model and against the expectation listed here.

.. list-table::
   :header-rows: 1

   * - run
     - added scenario
     - expectation checked
   * - ``idle``
     - scheduler order, on each slice
     - with triggers of three pairs waiting, a second trigger of the pair
       just served leaves after the other two
   * - ``idle``
     - shared descriptor port
     - a replay of 48 packets and 32 short releases on every slice at once
       all finish, and FREE comes back to 192
   * - ``timer``
     - every pair's own restart
     - each of the 256 pairs, restarted while the slice whose restart
       request could be mistaken for its own is quiet, gets a timer replay
       within RTO + 2 ticks, and a second one within RTO + 2 ticks of the
       first
   * - ``timer``
     - long sweep
     - a sweep held past the next tick by expiries that wait for their event
       slot still lets the next tick sweep, and three pairs restarted in that
       one sweep expire together although RTO changes during it
   * - ``timer``
     - EXPIRIES clear
     - a write clears EXPIRIES once every timer has fired
   * - ``wrap``
     - fill and overwrite
     - in two rounds every descriptor holds a packet that is replayed on
       egress while it is in the ring and refetched with near clear after
       the ring has been overwritten

The ``timer`` run now simulates 86 us instead of 21 us, ``wrap`` 44 us
instead of 16 us and ``idle`` 7 us instead of 3 us. The twelve runs took
6.5 s of simulation together before and 13.5 s after, well inside the
command's 40 s. The bench stage of the sign-off command is dominated by the
Verilator build, which the new scenarios barely change. It took 379 s
before and 3,182 s after, both on three cores of a machine shared with
other jobs, whose load was far higher during the second measurement.

What is not reached
-------------------

These points are still not reached at the top level. The list for the slice
level is the same without the ring node and the timer wheel.

.. list-table::
   :header-rows: 1

   * - place
     - what it needs
   * - ``rtb_retransmit.sv`` 300, 309, 343, 353, 397
     - a free of the descriptor at the walk index while the walk waits to
       read it, a descriptor of another pair at the walk index, or a close
       that drops a trigger between the pick and the load
   * - ``rtb_ring_node.sv`` 108, 129, 135, 189, 193
     - a request that meets a core reset in the middle of the handshake
       between the ring and core clock domains
   * - ``rtb_ring_node.sv`` 207
     - the default of the core-side state case, which no input reaches
   * - ``rtb_slice_regs.sv`` 86
     - slice register address 6 or 7, which the top never sends but the
       slice's own ``reg_addr`` port can
   * - ``rtb_timer_wheel.sv`` 97
     - the carry into the upper half of the tick number, after 65,536 ticks
       (268 million cycles)

Exclusions
----------

None were added. Both levels pass without them. Only the state case default
in the ring node cannot be reached from the block's inputs, and one point
does not change either figure enough to need it.
