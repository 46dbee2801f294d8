Design review
=============

The architecture plan was reviewed before design work, independently of its writing and with only the statement of work and the plan to hand.
Concrete cases were worked through it step by step and its budgets were recomputed, and only faults that a failing case shows were reported.
Findings 1 to 11 come from that review.
Findings 12 to 14 come from a second review of the revised plan, and all three are fixed in Interface.
Every fix below is part of the specification.
Runs named in runs/ are recorded there when they are made.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At 64 GT/s x8, ``ll_tx_ready`` stayed high for 1024-bit beats while eight lanes carry only 512 bits a cycle, so half of every flit was lost. SKP gaps were also counted in beats.
     - serious
     - In x8, ready is high on alternate cycles at most, the upper half waits a cycle in a 512-bit register, and gaps are counted in lane cycles. The throughput target applies to x16.
     - +test=x8 (back-to-back flits in x8 and x8 reversed, every lane byte and the ready pattern checked)
   * - 2
     - A configuration beat, or ``ll_tx_valid`` low with ready high, left a lane slot empty at 64 GT/s. The partitions took it for an SKP gap and the far end's flit boundary moved by 128 bytes. Paced idle cycles at 32 GT/s did the same.
     - serious
     - An explicit SKP-start strobe from the scheduler, configuration beats only in cycles in which the lanes need no data, and ``ll_tx_valid`` kept high with ready at 64 GT/s. A missing beat is counted and sent as zeros.
     - +test=tx_gaps, +test=flit68
   * - 3
     - 64 words of channel skew, up to 3 of synchronizer spread, the decision and the SRAM read make the early lane hold up to 69 words, and a 64-entry SRAM that never reads and writes one address in a cycle holds 63.
     - serious
     - A per-lane hold into the elastic buffer's read side keeps the excess of up to 6 words there, so EB_DEPTH is at least 16. Specification, section Deskew.
     - +test=skew (64 ns between lanes 0 and 15 each way with the worst buffer phases, and a larger skew that sets ``STATUS.DESKEW``), +test=ppm, +test=eb_held (a lane held with its elastic buffer empty counts no underflow)
   * - 4
     - The first SKP ordered set comes 370 to 375 blocks into the data stream, so deskew, flit count and x8 pairing had no starting point before it, and a flit count begun there was off at 32 GT/s.
     - serious
     - SDS is a second marker. Deskew, flit tracking and x8 pairing start on it, and ``ll_rx_valid`` stays low until the first alignment.
     - +test=sds_align, +test=flit68 (a skewed start, flit starts checked from the first flit at both rates and in x8)
   * - 5
     - At full receive rate the only free ``ll_rx`` cycles come from SKP removal, so back-to-back configuration reads had nowhere to wait.
     - serious
     - One read outstanding at most, no configuration beat accepted until its response has left, responses in order.
     - +test=cfg_reads (sixteen back-to-back reads at full receive rate)
   * - 6
     - A receive reset alone in mid-traffic restarted the descrambler from its seed while the far end's scrambler ran on, and the lane delivered wrong bytes without a flag. A core reset did the same to every transmit scrambler.
     - serious
     - The descrambler reloads on EIEOS, and a lane stays out of the lane map with a status bit until it has received EIEOS and SDS. After core reset every lane sends EIEOS and SDS before data.
     - +test=rx_reset, +test=core_reset
   * - 7
     - After a core reset the read side took a stale synchronized write pointer and replayed 21 old words. With rx_clk stopped, a receive reset could not clear the write pointer at all.
     - serious
     - The pointers are never reset on their own. The read side loads its pointer from the synchronized write pointer whenever either side leaves reset, and the write side writes only after it has seen the read side running.
     - +test=rx_reset, +test=core_reset, +test=reset_sweep
   * - 8
     - The common leaf net cancels the clock tree but not the launch flop's clock-to-output (63 to 73 ps at SS) and port buffer, so data trailed ``tx_fclk_N`` by 50 to 90 ps against 70 ps of setup room.
     - serious
     - A matched delay in the forwarded-clock path.
     - Runs 09 and 11 (routed partition: data 10 to 22 ps ahead of the forwarded edge at SS and 9 to 18 ps at FF, with two delay buffers on the clock to the data's one; the partition's sign-off passes its output budgets, and the top's misses them by 14.6 ps, 24 ps flat)
   * - 9
     - The trunk from the north-centre pin to the farthest partition is about 835 um and 380 ps. With up to 180 ps in the partition that is about 588 ps with derate, against 595 ps.
     - minor
     - Partition tree held to 180 ps, trunk of fast buffers on wide M6.
     - Runs 09 to 11 (179 ps in the partition, trunk to the partition pins 372 to 386 ps, 564 ps in all from the top's pin at SS, flat)
   * - 10
     - Different counting conventions gave 5 or 6 cycles of transmit latency, and one more for the second half of an x8 beat.
     - minor
     - Latency counts from the edge that accepts a beat to the edge that launches its first lane word: 5 in x16 and 6 for the second half of an x8 beat at 64 GT/s.
     - +test=workload, +test=x8 (tx_latency_cycles printed)
   * - 11
     - A 75 um crossing band has 2,733 M4 and M6 tracks, about 2,050 after the stock routing adjustment and fewer after the M6 straps, for 2,048 long nets plus the clock trunk and local wiring.
     - minor
     - A 95 um band with thinned M6 straps, and the outline recomputed to about 1,590 x 176 um.
     - Runs 03, 05 and 10 (routed top: busiest cut 76% of usable M4 and 73% of M6 tracks, no overflow of the full capacity, 0 router violations; the outline is frozen at 1,589.76 x 164.16 um)
   * - 12
     - A configuration beat that waited for a gap blocked the transmit port, which data and configuration use together, at full rate, and ready depended combinationally on ``ll_tx_cfg``.
     - serious
     - A registered ``ll_tx_cfg_ready``, announced a cycle ahead and high exactly in cycles in which the lanes need no data.
     - +test=tx_gaps, +test=cfg_reads
   * - 13
     - EIEOS and SDS were sent only after the sender's own core reset, so a receiver reset alone, or a core reset of the other end, left receive down for good.
     - serious
     - ``CTRL.RETRAIN``, which the end whose receive is down requests of the far end through the link layer.
     - +test=rx_reset, +test=core_reset
   * - 14
     - Seeds belonged to no lane, so a reversed link descrambled each lane with another lane's seed.
     - serious
     - Seeds by logical lane, selected for each physical lane by ``CTRL.REVERSE`` in both directions.
     - +test=reversed

The review also checked these and found them sound: the elastic buffer's rate margin at +300 ppm, a one-bit-per-step pointer code for every even depth, 32 GT/s pacing, the two-stage transmit crossing, x16 throughput, partition area and pin pitch, fast-corner receive hold, SRAM timing and the 1% plus 1% IR split.
The SRAM's Liberty gives about 2.7 mW, above the 2 mW that the statement of work assumes, so the IR-drop analysis takes the Liberty's figure.
