Woolpack-RTB design plan
========================

Woolpack-RTB is the retransmission buffer of the DPU's TCP proxy. The proxy
acknowledges data to the client before the server has acknowledged it, so the
block keeps a copy of every such byte until the server's ACK covers it, and
replays it when the server reports a loss (a SACK hole) or a timer expires.
It is built in ASAP7 at 900 MHz (1.111 ns at SS, 0.63 V, 100 C) as four
identical hardened slices around a shared top. Each slice serves 64 spliced
pairs and takes one ingress beat and one event in every cycle. The external
behaviour is given in the interface specification, and this document covers
how the block is built and why its sizes and margins are what they are.

Levels, clocks and modes
------------------------

=============================  ==============================================
item                           name
=============================  ==============================================
top module                     ``rtb_top`` (sign-off configuration rtb_top)
hardened slice                 ``rtb_slice`` (sign-off configuration rtb_slice)
slice instances                ``u_slice0`` north-west (R0), ``u_slice1``
                               north-east (MY), ``u_slice2`` south-west (MX),
                               ``u_slice3`` south-east (R180)
core clock and reset           ``clk`` at 1.111 ns, ``rst_n``
register ring clock and reset  ``ring_clk`` at 10 ns, ``ring_rst_n``
modes                          ``func``, and ``shift`` (every clock at 10 ns,
                               ``scan_en`` = 1)
sizing parameter               ``SACK_BLOCKS`` in ``rtb_pkg``, 2
=============================  ==============================================

The slice has one clock. Everything on ``ring_clk`` lives in the top's ring
node. Both resets are synchronised inside the block, and every other flop
has a synchronous reset, because no ASAP7 scan flop has an asynchronous
reset. Only control flops are reset. Table payloads and data registers are
not, since their contents are never used before a control bit marks them
valid.

Rate
----

A beat is 128 bits, so one beat per cycle at 900 MHz is 115.2 Gb/s a slice
and 460.8 Gb/s for the block, against the chip's 400 Gb/s. An event in every
cycle is 900 events per microsecond. The single-port descriptor table sets
the rate of short packets. A packet costs one descriptor write when it ends
and one read when release frees it. Packets of two beats or more therefore
run at one beat per cycle, and a one-beat packet is followed by one idle
cycle. Release needs one port cycle per packet, so sustained one- and
two-beat traffic leaves no port cycle for retransmit reads, and replays wait
for a gap. This conflict lies in the requirements, which fix one descriptor
a packet and a single-port 2 x 256x64 table.

Slice
-----

.. code-block:: text

   in_*  --> ingress writer --> payload ring (2 x 256x128) ---------+
                  |                                                 |
                  +--> descriptor table (2 x 256x64) <--+           |
                  |         ^             ^             |           v
                  |      release     retransmit scheduler --> rpl_* (to egress)
                  |         ^             ^           \---> rf_*  (refetch)
                  |         |  work table |
   ev_*  --> scoreboard updater (4 x 64x64 two-port) --> crd_* (credits)
                  +--> open vector (read by ingress)

Each table has one writer. The pointer tables are flops of 64 entries beside
the units that own them: the ingress writer owns each pair's tail, release
owns its head and the retransmit scheduler owns its cursor. A descriptor is
written once, when its packet ends, with the index of the pair's next
descriptor already reserved. The tail is therefore always a reserved,
unwritten entry, and a list is empty when its head equals its tail. At reset
pair ``p`` holds descriptor ``p`` as its tail, and descriptors 64 to 255 are
free, which is why the free count starts at 192.

========================  ====================================================
unit                      job
========================  ====================================================
ingress writer            registers every beat, keeps two free descriptors in
                          hand, checks the pair's open bit at the first beat,
                          writes beats to the ring, links one
                          descriptor per packet, and clears the in-ring bits
                          of a segment when the write front enters it
payload ring              512 lines of 16 bytes in two banks (even lines in
                          bank 0), one write and one read a cycle; a read
                          that meets a write on its bank waits a cycle
descriptor table          256 descriptors of 128 bits (pair, sequence,
                          length, first line, handle, next index) in two
                          256x64 macros; the ingress write comes first, then
                          release and the scheduler in turn
descriptor allocator      a 256-bit free map with a registered offer of the
                          lowest free index
scoreboard updater        the event pipeline, the one-cycle merge with its
                          bypasses, the open and closing vectors, the credit
                          register and the per-pair work table
release                   frees acknowledged descriptors from each pending
                          pair's head, up to one a cycle, with walks of
                          several pairs overlapping and a walk stopping at a
                          packet that ends at the edge, and reports a
                          closing pair's empty list
retransmit scheduler      serves one pair's replay trigger at a time from its
                          cursor, replays from the ring or sends refetch
                          requests, and holds a close until the pair's
                          replay beats and refetch requests have left the
                          pins
arm queue                 a 64-bit vector of timer restart requests, one sent
                          to the top per cycle
slice registers           packet, replay, refetch and abort counters and the
                          free count
========================  ====================================================

Event pipeline
~~~~~~~~~~~~~~

An event is accepted on the pins in cycle 0 and returns its release or open
credit on the pins in cycle 7, two cycles inside the limit of 9. The two
spare cycles are kept for the ECO revision's longer routes.

====  ==========  ============================================================
edge  where       stage
====  ==========  ============================================================
1     top, hub    event input register
2     top, hub    dispatch register for the pair's slice, or a timer expiry
3     slice       slice event register, which drives the scoreboard read
4     slice       scoreboard read, event copy, bypass match bits
5     slice       merge register, which drives the scoreboard write port;
                  open and closing vectors
6     slice       scoreboard write, credit register, write-back copy, hole
                  end and work table data register
7     slice       work table entry (release and replay pending bits)
7     top, hub    credit output register on ``ev_credit_*``, in parallel
                  with the slice's work table write
====  ==========  ============================================================

The merge takes one cycle and includes the previous cycle's result for the
same pair. The register file returns the old word when the same address is
written on the same edge, so an event that reads at edge n+1 misses the
event of its pair that read at edge n (still merging) and the one that read
at edge n-1 (written on edge n+1). The merge therefore takes its input from
the youngest match among the merge register (distance 1), the write-back copy
(distance 2) and the RAM (distance 3 or more). This holds only because the
write port is driven from the merge register. A write one stage later would
need a third bypass, and the pipeline model shows that variant failing. The
match bits are computed a cycle early from the pair registers, so the merge
cycle holds only the bypass multiplexer, one 32-bit serial compare of the
ACK numbers and the block selection. The credit bytes and the end of the
first hole are computed in the next stage, in 16-bit halves, from fields
carried in the merge register, and the work table is written one edge
later still, since nothing in the loop reads it.

The open and closing vectors change at edge 5, so the event one cycle behind
sees them. Ingress reads the open vector at each packet's first beat. The
TCP engine sends a pair's first beat only after the open credit, which
leaves edge 6 and reaches the pins at edge 7, long after the open bit is set.

Work table, release and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release and the scheduler never read the scoreboard. An accepted close
clears its pair's waiting replay trigger, so a trigger never outlives its
connection. The updater keeps a
work entry per pair (ACK edge, end of the first hole, and release pending,
replay pending and from-head bits, 67 flops), which a newer event
overwrites. Holding whole triggers instead would take 64 x 224 bits. The
scheduler takes one pending pair at a time and clears its pending bit when
it starts, so a trigger that arrives during a replay is served afterwards
from the cursor. Only the first hole is replayed per trigger, because the
entry keeps only its end. A later hole becomes the first hole once the
server has the earlier one and moves its ACK edge.

The cursor names the descriptor after the last one replayed for the pair. It
is dropped when release frees that descriptor, and every descriptor read is
checked against its pair field, so a cursor never leads into another pair's
list after a descriptor is reused.

Payload ring
~~~~~~~~~~~~

The ring is a cache of the newest 8 KB. Ingress never waits for ring space.
Each descriptor has an in-ring bit and the segment (64 lines) of its first
line in flops. When the write front enters a segment, the in-ring bits of
every descriptor that starts there are cleared. Because the front moves in
one direction, a packet's first line is always overwritten before its later
lines, and clearing at segment entry is early by at most 63 lines. A replay
from the ring starts only when the packet's segment is three or more
segments ahead of the front (at least 128 lines), and every line read checks
the bit again, because egress backpressure or the arbiter can hold a replay
for hundreds of cycles. This replaces a ring generation number, which would
repeat after a few hundred microseconds and let a very old descriptor pass
the check.

Top
---

=====================  =====================================================
unit                   job
=====================  =====================================================
reset controller       synchronises both resets, runs the 256-cycle reset
                       sweep and holds each slice in reset until it ends
event dispatcher       event input register, dispatch registers per slice,
                       timer expiry slots, credit output registers
egress arbiter         packets in turn: 2:1 for the north slices, 2:1
                       for the south slices, 2:1 at the east channel, a skid
                       buffer on each input and a registered output, and a
                       pulse to each slice (``rpl_sent``) for each of its
                       beats taken on the pins
timer wheel            two 256x32 macros of per-pair deadlines and armed
                       bits, 256 restart bits in flops, a tick every 4,096
                       cycles
ring node              forwards ring packets and turns accesses to node
                       0x2A into core-domain register accesses through one
                       four-phase handshake
top registers          ID, RTO and the expiry counter, and the slices'
                       register buses
=====================  =====================================================

Timer wheel
~~~~~~~~~~~

A restart from a slice only sets the pair's restart bit, so the macros'
single port never sees restarts. At every tick a sweep visits the 256
pairs. Each pair is read, compared and decided in a three-stage pipeline and
written back only when its word changes, so a quiet sweep takes about 260
of the 4,096 cycles and even a sweep that rewrites every pair stays under
520. A pair's deadline is set at the sweep after its restart, at most one
tick late, and is checked at every later sweep, so an expiry comes within
``RTO + 2`` ticks of the last restart. A restart that arrives after its
pair's compare stage waits for the next sweep, which stays within that
bound. An expiry waits in a register until
its slice's event slot is free, and the sweep waits with it. The macros'
clock is gated outside sweeps.

Register ring crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring side holds address, write data, write bit and tag in registers
without reset that change only while its request is low, raises the request,
and waits for the acknowledge. Both travel through two-flop synchronisers.
The core side captures the held data after it sees the request, does the
access and raises the acknowledge. A ring reset drops the request and the
core side completes the access it started. A core reset drops the
acknowledge, and the ring side, which sees the core's ready bit through its
own synchroniser, answers with an error.

Memories
--------

=================  =====  ======================  ========  ===========
macro              count  use                     ports     area (um2)
=================  =====  ======================  ========  ===========
fakeram_256x128    8      payload ring            1RW       1,404 each
fakeram_256x64     8      descriptor table        1RW       702 each
fakeregfile_64x64  12     scoreboard              1R1W      234 each
fakeram7_256x32    2      timer wheel             1RW       351 each
=================  =====  ======================  ========  ===========

The scoreboard word is the ACK edge, ``SACK_BLOCKS`` blocks of 64 bits and
their valid bits: 162 bits in three 64-bit macros at two blocks, 227 bits in
four at three blocks, and 292 in five at four. ``SACK_BLOCKS`` is set to the
accepted value that brings the slice nearest its planned 24,000 cells. The
first synthesis gave 40,450 cells a slice at three blocks and 38,510 at two,
so it is 2, and the block holds 30 macros (a slice 4,914 um2 and the top 702
um2). The slice is larger than planned mainly because of the per-pair work
table, pointer tables and in-ring bits that the review's findings added
(about 7,000 flops with their read multiplexers). Every macro sits behind a
wrapper, and the
project has its own behavioural model of each, because the kit's models OR
writes into the old word and its register file model has the wrong ports.
The Liberty views are typical-only, so they carry a 10% derate, and every
figure that rests on them is an estimate.

Floorplan
---------

.. code-block:: text

    north edge            north band (20 um, routing only)
    +------------------+-----+------------------+
    | u_slice0 (R0)    |  s  | u_slice1 (MY)    |
    +------------------+  p  +------------------+   west and east channels, 9.816 um
    | u_slice2 (MX)    |  i  | u_slice3 (R180)  |
    +------------------+  n  +------------------+
    south edge     e    south band (20 um, routing only)

The slices sit 2x2 either side of a vertical spine that holds the top logic
and the timer wheel. Each slice's die-side edge faces the north or south band
and its spine edge faces the spine, so one set of slice pins serves all four
orientations. In the slice's own (R0) frame the die-side edge is north, the
spine edge is east and the outer edge is west. The hub at the middle of the
spine holds the dispatcher, the arbiter and the credit registers. Each
slice's spine pins run along its spine edge from the end nearest the hub
for 150 um, nearly the whole edge, so the top's per-slice registers can
spread along the spine instead of crowding the hub. The slice event word
carries only the SACK blocks that a pair keeps (174 bits at
``SACK_BLOCKS`` = 2), and the dispatcher does not register the link's third
block.

Starting utilization is a level's own standard-cell area at synthesis plus
its own macros, over its placeable area. For a slice that is its core. For
the top it is the spine between the bands, since the slices, channels and
bands hold no top logic. The outlines are set at 53% from the first
synthesis and then fixed (see Outlines below for the figures).

The event bus crosses the west channel from the west pins to the hub, and
the egress stream crosses the east channel from the hub to the east pins.
A channel may be at most 10 um wide. The north slices stand at the highest
origin within that bound that puts their pins on track, which gives 9.816
um, and such a channel holds 272 M2, 204 M4 and 153 M6 tracks, 629 in all, for the
243 event wires on the west side and the 211 egress wires on the east side,
so no other bus may use them. The credit lanes reach their band openings
through the spine. Above a slice the top has only
vertical M7, so a west pin can sit only where the west edge meets a band or
the west channel. Ingress pins therefore sit at the band openings
(``in0_*`` and ``in1_*`` north, ``in2_*`` and ``in3_*`` south) together with
the credit lanes of the slices on that side, and the event link sits at the
channel opening. A 20 um band opening holds 416 M4 and 312 M6 pin slots, 728
in all, against 422 ingress and 86 credit pins.

The spine's own limit is its vertical tracks. Across 16.416 um it holds
456 M3, 342 M5 and 256 M7 tracks, 1,054 in all, before power straps and
pin access take their share. Every net between the north slices' spine
pins and the hub crosses the spine just north of the channel, and so does
every net between the south slices and the hub on the other side. On the
placed top some 810 nets cross there, so the hub's 40 um is routed at
close to its capacity, and that is where the top's detailed routing leaves
its last violations (run top-4). The width follows from the 53% rule and
is fixed, so we relieve the hub in two ways. The slices never read
``reg_wdata`` (their registers are counters that a write clears), so the
top ties those inputs low instead of running 32 nets from the hub to all
four slices. And global placement holds the spine within 20 um of the
channel to 65% density, so that the hub starts emptier than the rest of
the spine and has room for the tree and repair cells that come later.
Refetch and register ring pins are on the south edge, with the clocks,
resets and scan pins at the spine. The refetch buses of the north slices run south over the slices on
M7.

Inside a slice the ring and descriptor macros stand along the outer and
die-side edges, with their pins (all on the left edge, on M4) turned toward
the logic, and the scoreboard macros stand near the spine edge beside the
updater. Macros are placed in R0 or MY only, since their M4 pins would lie
across the track direction if turned by 90 degrees. Each macro keeps a halo
of about 2 um, room for five hold buffers on every input. A macro's origin
is a multiple of the M4 pitch, so that its pins are on track, and neither
edge may lie within 27 nm of a row boundary, where a supply rail would run
into the macro's M2 obstruction.

Slices route signals on M1 to M6 and the top on M1 to M7. Each slice's grid
ends in M6 straps, which are its supply pins. Its M5 straps run at a 5.4 um
pitch, and at 1.08 um over the register files, which draw the most current
for their width. The top's grid adds M7 to M9 and reaches the slices
through M6 to M7 vias. M8 and M9 carry no signals, so each net takes half
of both layers (1.6 um straps every 6.25 um). The static IR-drop limit of
3% is shared as 1% inside a slice and 2% at the top. The top's check is
fed at bumps on a 50 um pitch, each a 16 um pad that joins its net at
every crossing of that net's M8 and M9 straps beneath it.

Outlines
~~~~~~~~

The outlines were set from the first synthesis of the complete RTL and are
fixed from RTL freeze on. Later syntheses change the utilization, not the
outlines.

==================  ======================  ===================================  ===========
outline             size (um)               area at the first synthesis (um2)    start
==================  ======================  ===================================  ===========
slice core          133.596 x 158.49        6,311.35 cells + 4,915.68 macros     53.0%
slice block         135.756 x 160.65        core plus a 1.08 um margin            
top die             287.928 x 371.25        slices, bands, channels, spine        
top spine           16.416 x 331.116        2,176.53 cells + 702.24 macros       52.9%
==================  ======================  ===================================  ===========

The slice core is 2,474 sites by 587 rows and keeps the plan's aspect ratio
of 118 to 140. The spine runs from band to band, two slices and the channel
high, and its width is the first whole number of sites at or above 53%
at which the east slices' M5 pins land on track.

Timing budgets
--------------

The clock enters at the south end of the spine and runs up the spine to the
hub, where it branches to the four slice clock pins and the top's own
registers. Insertion is budgeted as 220 ps from the pin to a slice's clock
pin and 330 ps inside a slice, 550 ps against the limit of 595 ps. The top's
registers are balanced to the slices' registers within 100 ps, and registers
within a slice within 80 ps.

Every slice input goes to a flop near its pin and every slice output comes
from a flop, so the only paths across a slice boundary are flop to flop
through top wiring, or pin to slice through buffers. The slice's port
budgets follow from the top's:

* Die-side pins (``in_*``, ``rf_*``): the top budget is 445 ps outside the
  block, and the buffered route from the top pin to the slice pin takes up
  to 205 ps, so the slice is given 650 ps outside its pins, leaving it
  461 ps for its own input or output path. The route is long because the
  ingress pins of the east slices sit at the west end of the band, up to
  280 um from the slice pins, and the north slices' refetch buses cross
  their slice on M7 to the south edge. The first estimate of 55 ps (60 um
  with two buffers) held only for the west slices, and the top's east
  ingress missed by 123 ps at global route against it (run top-1).
* Refetch outputs (``rf_valid``, ``rf_data``): no repeater can stand over
  a slice, so the north slices' refetch route to the south pins takes
  about 357 ps through the three windows on its way (run top-3, after the
  tree). The slice is given 800 ps outside these pins, leaving 276 ps from
  its clock edge to the pin, enough for an output flop near the north edge.
* Spine pins (``ev_*``, ``crd_*``, ``rpl_*``, ``tmr_*``, ``reg_*``): a
  flop-to-flop path through the top has 1,111 ps less 35 ps of uncertainty.
  The slice's own part (clock-to-output and output buffer, or input buffer
  and setup) takes about 150 ps on each side, and the slice is given 450 ps
  outside its pins on each side. The top's wire between the slice pin and
  the hub register then has about 400 ps, for at most 130 um of route.

The ECO revision keeps these slice budgets, because its longer routes are in
the top between the hub registers and the pins, and the hub registers sit
one register stage from the pins.

Power and test
--------------

Idle standard-cell power, clock tree included, must stay under 15% of full
load. Each unit therefore has a coarse clock gate (an ``rtb_clock_gate``
named ``u_gate``) at the root of its clock, and synthesis adds fine gates
behind it on every register bank with an enable. In idle the coarse gates
are closed, so neither the unit's registers nor its branch of the clock
tree toggle, and only the trunk up to the gates keeps running.

A coarse gate is enabled from a register on the free clock, ``gate_on``,
which is set one cycle before the unit has work and stays set while it has
any. The gate must be open in every cycle in which a register of the unit
would change, and the enable register adds a cycle, so ``gate_on`` is loaded
from the unit's own activity (valid stages, a state machine away from idle,
pending bits) and from the activity of every unit that hands it work. In the
slice the ingress writer, the updater, release and the retransmit scheduler
report their activity on ``busy``, and the slice combines these into the
``wake`` input of each unit they feed. For example, release drives ``fr_en``
one cycle after its ``free_pending`` register, which counts as release
activity, so the gates of the allocator and of the retransmit scheduler
(whose cursors follow frees) are open on the edge that takes the free.

An input interface is the exception, because no register knows of a
transfer before it arrives. Its valid flop runs on the free clock, and its
data register loads only with the port's own valid and ready, so synthesis
gives it a fine gate on the free clock and the first beat or event after
idle is captured. The unit's coarse gate opens in the next cycle, when the
valid flop shows the transfer.

==========================  ==================================  =========================
unit                        ``gate_on`` is loaded from          free clock
==========================  ==================================  =========================
ingress writer              an accepted beat, its beat, write   input register, beat
                            and descriptor stages, fewer than   valid, first-beat flag,
                            two descriptors in hand             ``in_tready``
scoreboard updater          an event on the pins, its pipeline  event register and its
                            stages, credit and restart          valid
                            outputs, any pending or closing
                            bit (the gate also clocks the
                            scoreboard and the work table)
release                     a valid pick, its request, data,    none
                            test and free stages, updater
                            activity
retransmit scheduler        its walk, streamer, FIFO, refetch   none
                            and counter pulses, beats owed by
                            the egress arbiter, updater and
                            release activity
descriptor allocator        an accepted beat, ingress and       none
                            release activity, a take
descriptor table            ingress, release and retransmit     none
                            activity (the gate also clocks
                            the two macros)
payload ring                ingress and retransmit activity,    none
                            reset (the gate also clocks the
                            two macros)
arm queue                   waiting requests, ingress, updater  none
                            and retransmit activity
slice registers             a register request, ingress and     request register
                            retransmit activity
event dispatcher            an accepted link event, the         input register,
                            dispatch registers, an expiry       ``ev_ready``, credit
                            found by the wheel or waiting       output registers
egress arbiter              a slice beat, any merge stage       input skid buffers
                            holding a beat
timer wheel                 a tick, the reset sweep, the sweep  tick counter, restart
                            pipeline, the expiry register       requests, restart bits
top registers               a request, a slice read, the        request registers
                            response, an expiry
ring node, reset control    no gate                             all
==========================  ==================================  =========================

The wheel's restart bits have a reset that overrides their enable, which
synthesis does not gate, so the bank has its own gate and is clocked only in
a cycle with a reset, a restart or a sweep clear. The wheel's macros keep
their gate, enabled by the registered access. The dispatcher's gate opens
for an expiry from the wheel's decide stage (``exp_soon``), one cycle before
the expiry register loads, because the expiry register alone would be one
cycle late. Every slice counts as idle in the bench's idle window, and the
top keeps about 110 flops clocking there (the tick counter, the reset
controller, the ring node and the input valid flops).

The enable register drives a gate near the clock root, so its path has
roughly the period less the insertion delay of its own clock, about 0.75 ns
at the 330 ps budgeted inside a slice. The wide terms (the OR of 64 pending
bits, for example) sit in front of the enable register, not between it and
the gate. The idle saving in the tree holds only while each coarse gate
stays at the root of its unit's branch, so the clock tree step must not
clone coarse gates out to groups of sinks the way it does for fine gates.
The slice's scoreboard, descriptor and ring macros are now clocked through
their units' gates.

The table compares synthesis of the gated design with the design that had
fine gates only. The idle/full figures count the edges seen by the clock
pins of flops and clock gates in the workload's idle window over those in
its full-load window (4,600 cycles each), from a zero-delay simulation of
the synthesised netlists of the top and the four slices with the bench.
They leave out the clock tree buffers, leakage and logic, so they guide the
design but are no estimate of power, which comes from the layout.

==========================  ================  ================
figure                      fine gates only   coarse gates
==========================  ================  ================
slice cells                 41,459            41,513
slice flops                 11,087            11,079
slice clock gates           289               307
top cells                   13,763            13,797
top flops                   4,523             4,527
top clock gates             36                45
idle/full edges, block      89.5%             2.0%
idle/full edges, a slice    91.3%             1.0%
==========================  ================  ================

Leakage counts in idle power, so RVT is the base Vt. The
clock tree's buffers and gates are SLVT, which took a slice's insertion
delay from about 500 ps in RVT to 413 ps (slice-11), still over its 330 ps
budget, and no other cell is LVT or SLVT except those that the timing ECO
swaps (SLVT at most 28% of cells).

Scan uses ASAP7's SDFH flops, swapped in by an ODB script because
``scan_replace`` fails on ASAP7, and clock gates with their test enable on
``scan_en``. Each slice has four chains and the top two, each within one
clock domain and never ending on a synchroniser's first stage.

ECO revision
------------

The ECO revision moves the egress pins to the north edge and tightens the
event input and credit output budgets to 611 ps and egress output to 556 ps.
The base design is built for it. The event input, credit output and egress
output registers sit in the hub, one register from their pins, the north
band keeps room for the egress pins, and two of the nine cycles of event
latency are left unused.
