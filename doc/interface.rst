Woolpack-RTB interface specification
====================================

This is what the block shows at its ports and registers. The testbench and
the reference model are written from this document alone. All times are in
core clock cycles (``clk``, 1.111 ns) unless a register ring cycle
(``ring_clk``, 10 ns) is named. Sequence numbers and ACK numbers are 32-bit
TCP sequence numbers and are compared in serial arithmetic: ``a`` is after
``b`` when ``a - b``, taken as a signed 32-bit number, is greater than zero.

The block serves 256 spliced pairs. Pair ``p`` belongs to slice ``p[7:6]``
and is pair ``p[5:0]`` inside that slice. Every slice has its own ingress
port ``in<k>_*`` and refetch port ``rf<k>_*``. The event link, the credit
lanes, the egress port and the register ring are shared.

Top-level ports
---------------

All ports except the register ring are synchronous to ``clk``.

=====================  =====  =======  =========================================
port                   dir    width    use
=====================  =====  =======  =========================================
clk                    in     1        core clock, 900 MHz
rst_n                  in     1        core reset, active low
ring_clk               in     1        register ring clock, 100 MHz, asynchronous
ring_rst_n             in     1        register ring reset, active low
scan_en                in     1        scan shift enable, 0 in functional mode
scan_in                in     18       scan chain inputs
scan_out               out    18       scan chain outputs
in<k>_tvalid           in     1        ingress beat valid, k = 0 to 3
in<k>_tready           out    1        ingress beat accepted
in<k>_tdata            in     128      payload, byte 0 in bits [7:0]
in<k>_tkeep            in     16       byte enables
in<k>_tlast            in     1        last beat of a packet
in<k>_tuser            in     64       packet header, read at the first beat
ev_valid               in     1        event valid
ev_ready               out    1        event accepted
ev_data                in     240      event word
ev_credit_valid        out    4        credit valid, one bit per slice
ev_credit_data         out    168      four credit lanes of 42 bits
eg_tvalid              out    1        egress (replay) beat valid
eg_tready              in     1        egress beat accepted
eg_tdata               out    128      replayed payload
eg_tkeep               out    16       byte enables
eg_tlast               out    1        last beat of a replayed packet
eg_tuser               out    64       replay header, on every beat
rf<k>_valid            out    1        refetch request valid, k = 0 to 3
rf<k>_ready            in     1        refetch request accepted
rf<k>_data             out    128      refetch request
ring_in_valid          in     1        ring packet valid (ring_clk)
ring_in_data           in     64       ring packet (ring_clk)
ring_out_valid         out    1        ring packet valid (ring_clk)
ring_out_data          out    64       ring packet (ring_clk)
=====================  =====  =======  =========================================

A transfer takes place on a rising edge of ``clk`` where valid and ready are
both high. Once a valid is raised, the block keeps it and the data stable
until the transfer, on every output interface. The block never depends on
an input valid staying high.

Resets
------

``rst_n`` is synchronised inside the block. From the fifth cycle after
``rst_n`` is sampled low, every ready, valid and credit valid output of the
core is low, and it stays low while ``rst_n`` is low. (``ev_ready``,
``ev_credit_valid`` and ``eg_tvalid`` fall in the third cycle, and the
slices' ``in<k>_tready`` and ``rf<k>_valid`` in the fifth, behind the
slices' own reset registers.) ``rst_n`` must stay low for at least eight
cycles. A core reset closes every pair,
empties every descriptor list and disarms every timer. After ``rst_n`` is
sampled high, the block sweeps the timer wheel for 256 cycles. ``ev_ready``
and ``in<k>_tready`` rise between 256 and 264 cycles after the first cycle
in which ``rst_n`` is sampled high, unless held low for another reason
below. ``eg_tvalid``, ``rf<k>_valid`` and ``ev_credit_valid`` stay low
until then.

A beat of a packet that was interrupted by a core reset may still be
offered after the reset. Every pair is closed then, so ingress accepts and
discards such beats up to and including the next ``tlast`` and counts them
as one packet in ``DROPPED``. The TCP engine must not open a pair of a
slice until the interrupted packet's ``tlast`` has been accepted on that
slice's port. A complete packet that starts
after the reset is handled normally.

``ring_rst_n`` is synchronised inside the block on ``ring_clk``. From the
third ``ring_clk`` cycle after ``ring_rst_n`` is sampled low, and while the
ring domain is in reset, ``ring_out_valid`` is low and incoming ring
packets are dropped. The core runs on. A register access in progress when
the ring is reset completes inside the core, and its response is lost.
Ring packets that arrive before the second ``ring_clk`` cycle after
``ring_rst_n`` is sampled high are dropped.

Event link
----------

The TCP engine sends one 240-bit event in each transfer on ``ev_*``.

==========  ==========  ====================================================
bits        field       meaning
==========  ==========  ====================================================
7:0         pair        pair number; bits 7:6 select the slice
11:8        kind        0 open, 1 ACK, 2 close; other values are ignored
15:12       flags       bit j (j = 0, 1, 2): SACK block j is valid;
                        bit 3: retransmit request
47:16       ack         cumulative ACK number (open: initial ACK edge)
111:48      block 0     start in 79:48, end in 111:80
175:112     block 1     start in 143:112, end in 175:144
239:176     block 2     start in 207:176, end in 239:208
==========  ==========  ====================================================

A SACK block covers the bytes from ``start`` up to but not including
``end``. Valid blocks of one event do not overlap and each has ``end``
after ``start``.

``ev_ready`` is high in every cycle after the reset sweep, except for one
cycle when a timer expiry has waited 16 cycles for its slice's event slot
(see the timer wheel). Events with an unknown kind are accepted and have
no effect.

Pair state and event handling
-----------------------------

Each pair is closed, open or closing. It holds an ACK edge ``E`` and up to
two SACK blocks (``SACK_BLOCKS`` = 2, see the plan). Events of one pair take effect in the order in which
they are accepted, whatever the distance between them: two events for the
same pair in consecutive cycles behave exactly as if they had been
accepted far apart.

=======  ==========  ======================================================
kind     pair state  effect
=======  ==========  ======================================================
open     closed      state open, ``E = ack``, no SACK blocks; an open
                     credit is returned
open     other       ignored
ACK      open        see below
ACK      other       ignored
close    open        state closing; every packet of the pair is freed; a
                     close credit is returned once the pair's list is
                     empty, no stored packet of the pair is still arriving
                     on ingress, and no replay beat or refetch request of
                     the pair is held in the block; the pair is then closed
close    other       ignored
=======  ==========  ======================================================

An ACK moves the edge to ``ack`` when ``ack`` is after ``E`` and otherwise
leaves it. When the edge moves by ``n`` bytes, a release credit of ``n``
bytes is returned. If any of flags bits 2:0 is set, the event's blocks 0
and 1, each where its flag is set, replace the stored ones, and block 2 is
not kept. (An event whose only valid block is block 2 therefore leaves the
pair with no blocks.) With ``SACK_BLOCKS`` of 3 or 4, all three of the
event's blocks replace the stored ones. Otherwise the stored blocks are
kept. Every block whose ``end`` is not after the new edge is then dropped.

The first hole of a pair runs from ``E`` to the lowest ``start`` among its
blocks that is after ``E``, or to ``E + 1`` when it has no such block. An
ACK with flags bit 3 set asks for the packets of the first hole to be
replayed (see the retransmit scheduler). A timer expiry of an open pair
replays the first hole from the oldest packet of the pair.

A close takes effect on ingress four cycles after it is accepted. A packet
whose first beat is accepted in the same cycle as the close or in the three
cycles after it is still stored, and it is then freed with the rest of the
closing pair's list, before the close credit. From the fourth cycle on, new
packets of the pair are discarded.

Credit lanes
------------

Lane ``k`` (``ev_credit_data[42k+41:42k]``, valid ``ev_credit_valid[k]``)
carries slice ``k``'s credits. There is no ready: the TCP engine takes one
credit per lane in every cycle.

=========  ========  =======================================================
bits       field     meaning
=========  ========  =======================================================
7:0        pair      pair number (bits 7:6 equal ``k``)
9:8        kind      0 release, 1 open, 2 close
41:10      bytes     release: the bytes by which the edge moved; else 0
=========  ========  =======================================================

A release or open credit leaves on the pins exactly 7 cycles after its
event was accepted: an event accepted on the edge that ends cycle 0 gives
``ev_credit_valid`` high in cycle 7. An ACK that does not move the edge
gives no credit. A close credit goes out in the first cycle in which its
lane carries no release or open credit, after the pair's list is empty
and every replay beat and refetch request of the pair that the block holds
has left the pins. For a pair whose list is empty and that has nothing
held, the close credit leaves 16 cycles after the close is accepted when
its lane is free.
The TCP engine may send a pair's first beat only after the pair's open
credit, and may reopen a pair only after its close credit.

Ingress
-------

Ingress port ``in<k>`` carries packets of pairs of slice ``k``. A packet is
one or more beats, the last with ``tlast`` set. ``tkeep`` is all ones on
every beat but the last, whose enabled bytes are contiguous from byte 0
and at least one. A packet is at most 256 beats (4,096 bytes).

==========  ========  =====================================================
bits        field     meaning (first beat only)
==========  ========  =====================================================
7:0         pair      pair number; bits 7:6 are not read (the port gives
                      the slice)
39:8        seq       sequence number of the packet's first byte
63:40       handle    host buffer handle, returned in refetch requests
==========  ========  =====================================================

A packet is stored when its pair is open at its first beat. Its bytes go
to the payload ring and one descriptor is written when its last beat is
accepted. A packet of a pair that is closed or closing at its first beat
is accepted and discarded whole. A packet whose bytes are all before the
edge when its last beat is accepted may be held until the pair's next edge
move or its close.

Rate rules:

* Packets of two beats or more are accepted at one beat per cycle.
* After the beat of a one-beat packet, ``tready`` is low for one cycle.
* ``tready`` is held low ahead of a first beat while no descriptor is free.
  Each slice has 256 descriptors, and 64 of them are held as the pairs'
  list tails, so at most 192 packets per slice are stored and unreleased.
* Release reads up to one descriptor a cycle, and the descriptor
  table's single port serves ingress first. Sustained one- and
  two-beat traffic therefore leaves no port cycle for retransmit reads.

Payload ring
------------

Each slice keeps the newest 512 beats (8 KB) that it stored, in arrival
order, whatever their pair. A packet's beats occupy consecutive lines. The
ring is divided into eight segments of 64 lines. When the write front
enters a segment, every packet whose first line lies in that segment stops
being replayable from the ring. A packet replay from the ring starts only
when the packet's segment is at least three segments ahead of the write
front (at least 128 lines before the front reaches it). Every line is
checked again as it is read.

Retransmit scheduler
--------------------

Each replay trigger (an ACK with flags bit 3, or a timer expiry) is kept per
pair: a newer trigger of the same pair overwrites an older one that has not
started. Triggers of different pairs are served in turn. An accepted close
drops a trigger of its pair that has not started, so nothing of a pair is
replayed after its close credit except the rest of a packet whose replay had
already begun. A trigger is served
with the pair's edge and first hole as they are when the scheduler starts
on it, so an event of the pair that arrives before then is included, and
the refetch ``edge`` field shows that edge.

For a trigger with edge ``E`` and first hole ending at ``H``, the scheduler
walks the pair's packets in order and replays each packet that is not fully
acknowledged (its last byte at ``seq + len - 1`` is not before ``E``) and
starts before ``H``. It stops at the first packet that starts at or after
``H``. An ACK trigger continues from where the pair's previous replay
stopped, so a repeated trigger for the same hole replays nothing again. A
timer expiry starts again from the pair's oldest packet.

A packet is replayed on egress when it is still in the ring by the rule
above, and otherwise requested on the slice's refetch port. When a line is
found to be overwritten while a replay is in progress, the replay ends with
an abort beat and the rest of the packet is requested on the refetch port.
The abort beat and that request can leave in either order.

Egress
------

``eg_*`` carries replayed packets from all slices, one whole packet at a
time. Slices 0 and 1 are merged by packet in turn, and so are slices 2 and
3, and the two halves again in turn, so a busy slice waits for at most
three other packets.

==========  ========  ======================================================
bits        field     meaning (same on every beat of a packet unless noted)
==========  ========  ======================================================
7:0         pair      pair number
39:8        seq       sequence number of the packet's first byte
52:40       length    packet length in bytes
53          abort     set on an abort beat only
61:54       index     beat index within the packet, from 0 (per beat)
62          timer     1 when a timer expiry triggered the replay, 0 for an
                      ACK with the retransmit request
63          first     set on the beat with index 0 (per beat)
==========  ========  ======================================================

``eg_tdata`` and ``eg_tkeep`` repeat the stored beats. An abort beat has
``tlast`` set, ``tkeep`` zero and ``abort`` set, and its index is that of
the first beat that could not be sent. ``eg_tready`` may be held low for
any time, and no byte is lost or changed. A packet without an abort beat
has every byte as it was received.

Refetch
-------

A refetch request asks the DMA engine to send bytes of a packet again from
host memory.

==========  ========  ======================================================
bits        field     meaning
==========  ========  ======================================================
7:0         pair      pair number (bits 7:6 give the slice)
39:8        seq       sequence number of the first byte to refetch
52:40       length    bytes to refetch
76:53       handle    the packet's host buffer handle
84:77       offset    first beat to refetch, counted within the packet
116:85      edge      the pair's ACK edge when the replay was triggered
117         timer     1 when a timer expiry triggered the replay, 0 for an
                      ACK with the retransmit request
118         cut       1 for the rest of a packet after an abort beat
126:119     last      the packet's last beat index (beats less one)
127         near      1 when the packet was still in the ring but too close
                      to the write front to replay, 0 when it had left the
                      ring and for a cut request
==========  ========  ======================================================

A request with ``cut`` clear covers the whole packet (offset 0). A request
with ``cut`` set covers the rest of the packet from the first beat that was
not sent on egress, so ``seq`` is the packet's sequence number plus 16 times
``offset`` and ``length`` is the packet length less 16 times ``offset``.

Timer wheel
-----------

Every pair has a retransmission timer in ticks of 4,096 cycles. A pair's
timer is restarted when a packet of the pair is stored, when an ACK moves
its edge, and when a timer expiry of the pair has been served. The next
sweep then sets its deadline to the current tick plus the value that the
``RTO`` register holds at that sweep, so the deadline lies at most one tick
after the restart plus ``RTO``. A sweep takes ``RTO`` when it starts, so a
restart in the tick in which ``RTO`` is written may still get the value from
before the write. A timer fires once: an expired timer is
disarmed until it is restarted. An expiry of a pair with no unacknowledged
packet has no effect. A pair that has outstanding packets and gets no ACK
that moves its edge sees an expiry within ``RTO + 2`` ticks of its last
restart.

An expiry takes its slice's event slot in a cycle in which the accepted link
event is for another slice or there is none. One that has waited 16 cycles
drops ``ev_ready`` for one cycle and takes that slot.

Register ring
-------------

The ring carries one 64-bit packet per ``ring_clk`` cycle in each direction.

==========  ========  ======================================================
bits        field     meaning
==========  ========  ======================================================
31:0        data      write data, or read data in a response
47:32       address   byte address, a multiple of 4
55:48       node      node number; this block is node ``0x2A``
60:56       tag       returned unchanged in the response
61          write     1 write, 0 read
62          response  0 request, 1 response
63          error     in a response: the access was not done
==========  ========  ======================================================

A request for node ``0x2A`` is taken off the ring and answered by one
response with the same node, address, tag and write bit, ``response`` set,
and for a read the register's value. Every other packet, and every
response, leaves on ``ring_out`` one ring cycle after it arrived, in order.
A response goes out in the first ring cycle with no packet to forward.
Write responses carry zero data. A busy error is answered in the refused
request's own slot, so it can leave ahead of the response to the request
that made the node busy.

The node serves one request at a time. A request for node ``0x2A`` that
arrives while the previous one is not yet answered is answered at once with
``error`` set. While the core is in reset or in its reset sweep, requests
are answered with ``error`` set, and so are requests to an unmapped
address. The node learns the end of the sweep through a synchroniser, so a
request that arrives up to four ring cycles after the sweep ends may still
be answered with ``error``. Writes to read-only registers are ignored and answered without
error.

Registers
---------

=========  ===========  ====  ============  =================================
address    name         kind  reset         meaning
=========  ===========  ====  ============  =================================
0x0000     ID           RO    0x57525442    block identifier
0x0004     RTO          RW    0x0010        timer value in ticks, bits 15:0,
                                            bits 31:16 read as zero
0x0008     EXPIRIES     RC    0             timer expiries sent to slices
0x0100+k*  STORED       RC    0             packets stored by slice k
0x0104+k*  DROPPED      RC    0             packets discarded by slice k
0x0108+k*  REPLAYS      RC    0             packets replayed from the ring
0x010C+k*  REFETCHES    RC    0             refetch requests sent
0x0110+k*  ABORTS       RC    0             replays ended by an abort beat
0x0114+k*  FREE         RO    192           free descriptors of slice k
=========  ===========  ====  ============  =================================

``k*`` stands for ``k * 0x40``, k = 0 to 3. Registers take their reset
values on a core reset, and a ring reset leaves them. STORED counts every
packet whose first beat found its pair open, including one whose pair
closed while it arrived. REPLAYS counts a packet when its first beat leaves
on egress, including a replay that aborts at that beat. RC registers count
up to 0xFFFFFFFF and stay there. A write of any value clears them, and a
read leaves them unchanged. A register read in the same core cycle as a
count returns the value before it.
