Design review
=============

The plan was reviewed before design work by readers who had no part in it
and were given only the requirements and the plan. Each finding below was
shown with a concrete failing case. A second reading of the plan added
findings 11 to 15, the pair protocol model added finding 16, and the top's
first placement added finding 17. Every finding was judged serious. Each of
findings 1 to 16 has a fix in the specification and a bench run that covers
it (the run names are the testbench's ``+test=`` values), and finding 17 has
a fix in the plan and the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Event A for pair 5 is written one stage after the merge register.
       Event D, three cycles behind on pair 5, reads the old state while
       neither bypass register holds A, so D credits A's bytes again
       (9,000 bytes credited for 5,000) and drops A's SACK blocks.
     - high
     - The scoreboard write port is driven from the merge register, so the
       write lands one edge after the merge. The merge takes the youngest of
       the merge register (distance 1), its write-back copy (distance 2) and
       the RAM (distance 3 or more).
     - scoreboard pipeline model with the wrong variant shown failing;
       ``same_pair``
   * - 2
     - A replay checked only at its descriptor waits behind other slices'
       92-beat packets or behind ``eg_tready`` low while ingress writes 276
       lines, and sends other packets' bytes under the right header.
     - high
     - Every line is checked again as it is read. The first overwritten
       line ends the packet with an abort beat, and the rest of the packet
       becomes a refetch request. Ring replays start only three segments
       (at least 128 lines) ahead of the write front.
     - ``eg_stall``
   * - 3
     - One-beat packets cost one descriptor write and one release read on
       the single-port table, so they cannot run at one beat per cycle, and
       two-beat packets leave no cycle for retransmit reads.
     - medium
     - The rate is stated by packet length: two beats or more at one beat
       per cycle, and a cycle of ``tready`` low after every one-beat packet.
       The conflict lies in the requirements, which fix both one descriptor
       a packet and a single-port table.
     - ``short_pkt``
   * - 4
     - Every ACK re-arms its pair, so the timer wheel's single port takes an
       arm write in every cycle, the sweep never ends, and a pair whose
       whole window was lost never times out. Link events in every cycle
       for one slice also hold its expiries forever.
     - high
     - An arm sets a restart bit in flops. The sweep reads and rewrites each
       pair once every 4,096 cycles. An expiry takes a free event slot of
       its slice, and one that has waited 16 cycles drops ``ev_ready`` for a
       cycle.
     - ``timer``
   * - 5
     - With the retransmit pointer in the scoreboard, repeated duplicate ACKs
       replayed the first hole again and again. After release freed the
       descriptor it named and ingress reused it for pair 9, a timeout on
       pair 5 replayed pair 9's bytes.
     - high
     - Head, tail and retransmit cursor sit in flop tables with one owner
       each. The cursor is dropped when release frees its descriptor, and
       every descriptor read is checked against its pair field.
     - ``reuse``; pair protocol model
   * - 6
     - A packet of pair 9 that ends after pair 9 closed is written into the
       reserved tail and never freed. About 96 such races stall ingress for
       every pair.
     - high
     - Ingress checks the pair's open state at each packet's first beat and
       discards packets of pairs that are not open. Release frees a closing
       pair's whole list.
     - ``reopen``
   * - 7
     - A core reset alone left the scoreboard, wheel and descriptor contents
       in place, so a stale deadline fired and replayed a descriptor that
       now belonged to another pair.
     - high
     - A core reset closes every pair and empties every list (pair state,
       list pointers and the free map are flops), and a 256-cycle sweep
       disarms every timer. Ports stay closed until the sweep ends.
     - ``core_rst``, ``ring_rst``
   * - 8
     - An input data register behind a clock gate enabled one cycle ahead
       keeps the last beat from before an idle period, so the first beat and
       first event after idle use stale data.
     - high
     - An input interface's data register is enabled by the port's own
       valid and ready.
     - ``idle``; gate-level runs of the same bench
   * - 9
     - Above a slice the top has only vertical M7, so west pins fit only at
       the band and channel openings. 1,144 pins against about 1,092 slots
       do not fit.
     - high
     - 20 um bands. Ingress pins sit at the band openings, the event link at
       the channel opening and the credit lanes beside it.
     - floorplan check in CI; global route of the top
   * - 10
     - With routing-only bands, a 15 um spine was at 57.5%, and about 690
       wires crossed the hub's middle in about 720 tracks.
     - medium
     - The spine is sized at 53% of its own area, and the replay merge is
       done 2:1 within each half first.
     - floorplan report of the top; placement congestion map
   * - 11
     - 64 SACK triggers arrive in 64 cycles while one replay takes 90
       cycles. The scheduler cannot read the scoreboard again, and holding
       every trigger whole takes about 14,000 flops.
     - high
     - A per-pair work entry (ACK edge, end of the first hole, release and
       replay pending bits, 67 flops) is overwritten by newer events.
       Release and the scheduler serve pending pairs in turn. Only the first
       hole is replayed per trigger, and later holes are replayed by later
       triggers.
     - ``reuse`` (two holes, and 64 triggers in 64 cycles); ``workload``
   * - 12
     - Close in cycle 0 and open in cycle 1 for pair 5. The old list is
       still being freed, and the new connection's packets queue behind the
       old ones and a timeout replays old bytes.
     - high
     - A close leaves the pair closing until its list is empty and no packet
       of it is arriving. Completion is reported by a close credit, and the
       TCP engine may reopen the pair only after it. An open of a closing
       pair is ignored.
     - ``reopen``; pair protocol model
   * - 13
     - After a core reset at a packet boundary, the rule "discard up to the
       next tlast" discards the first complete packet, which the proxy has
       already acknowledged to the client.
     - high
     - The rule is removed. Every pair is closed after a reset, so the rest
       of an interrupted packet is discarded by the open check. The TCP
       engine opens no pair of a slice before that packet's tlast.
     - ``core_rst``
   * - 14
     - The open event sets the open bit five edges after the pins, while the
       TCP engine may send the pair's first beat in the next cycle, so the
       packet is accepted and lost.
     - high
     - Every accepted open returns an open credit once the pair is open,
       and the first beat may be sent only after it.
     - ``idle``
   * - 15
     - A 9-bit ring generation repeats every 291 us, so about one replay in
       512 after a long stall passes the overwrite check and sends another
       connection's bytes.
     - high
     - Each descriptor has an in-ring bit and the segment of its first line
       in flops. The bit is cleared when the write front enters that
       segment, and every replayed line checks it.
     - ``wrap``
   * - 16
     - A retransmit request for pair 5 waits behind another pair's long
       replay, and pair 5 is closed and reopened. The waiting trigger then
       replays the new connection's first packet under the old hole (found
       by the pair protocol model).
     - high
     - An accepted close clears its pair's waiting trigger. Nothing of a pair
       is replayed after its close credit except the rest of a packet whose
       replay had already begun.
     - pair protocol model with the broken variant shown failing;
       ``reopen``
   * - 17
     - With each slice's 580 spine pins clustered in the 60 um of its spine
       edge nearest the hub, the top's first global route at the 53% spine
       overflowed by 40,911, most of it on M6 in the gcells along the
       slices' spine edges beside the hub (run top-place-1).
     - high
     - The spine pins run along 150 um of the edge. The slice event word
       drops the third SACK block, which ``SACK_BLOCKS`` = 2 does not keep
       (238 to 174 bits), so 256 wires and 512 flops fewer cross the hub.
     - the top's global route overflow in the run records
