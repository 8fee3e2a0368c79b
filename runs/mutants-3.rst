Third mutant run
================

The third mutant run came from the landing checks on the RTL with the
coarse unit clock gates (``make ci`` on a clean clone of commit ab1d30d, mutants at the top, six
cores beside the slice flow). It
passed both bars in 2,330 s:

.. code-block:: text

   all       28 of 30 caught, 93.3% (bar 85%), 11 set aside by rule and redrawn
   control   20 of 20 caught, 100% (bar 70%), 1 more proved equivalent

   survivor 7 (all)   rtb_retransmit.sv:337  u_slice2 arm_valid's reset value inverted
   survivor 18 (all)  rtb_egress_arb.sv:120  '|half_valid' stuck at 1 in u_egress.gate_on

Survivor 7 brings the retransmit scheduler out of reset with an arm
request pending, so one pair's timer is armed although the reset must
disarm every timer. No run looked for a timer that fires without a
restart, so the idle run now does: it sets RTO to 1 inside the first tick,
waits RTO plus two ticks with no traffic, and requires EXPIRIES to read 0.
With the mutation applied to slice 2 alone the run fails (EXPIRIES reads
1), with it applied to all four it reads 4, and on the RTL it passes. The
check covers the power-on reset only; after a core reset in the middle of
a run RTO is back at 16 and the same check would need about 18 ticks.

Survivor 18 keeps the egress arbiter's coarse gate open in every cycle.
The merge stages and the output skid buffer change state only when a beat
is pushed or a valid is held, so extra clock edges change nothing, and the
mutant behaves exactly like an ungated arbiter. It changes power, never a
port value, so no test at the ports can see it, and the bench may not look
inside the design because it also runs on the netlists. We count it as a
functionally equivalent mutant, argued here and not proved: the command's
own proof did not settle it in this run. It stays in the pending list.

This run's draw was not compared with the second run's, so it says
nothing about the second run's survivors (``runs/mutants-2.rst``).
