Interface
=========

rugby-lphy sits between the PHY of a CXL x16 port (south edge) and the link layer (north edge).
Each of the 16 lanes passes one 64-bit word per direction per core_clk cycle at 64 GT/s, and 32 words in every 65 cycles at 32 GT/s.
The link layer sees 1024-bit beats in both directions.
This page gives what is seen at the ports and registers, and the outcome wherever two requests meet on one port, address or resource.
All numbers that the testbench needs are given here once.

Top-level ports
---------------

N runs from 0 to 15 and names the physical lane, in the PHY's bump order with lane 0 at the west end.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz, from the chip PLL
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rx_clk_N``
     - in
     - 1
     -
     - Receive clock of lane N, forwarded by the PHY, 1.0 GHz within 300 ppm
   * - ``rx_rst_n_N``
     - in
     - 1
     - async
     - Receive reset of lane N, from the PHY, active low
   * - ``phy_rx_data_N``
     - in
     - 64
     - rx_clk_N
     - Received word, bit 0 first on the wire
   * - ``phy_rx_hdr_N``
     - in
     - 2
     - rx_clk_N
     - Sync header of the block that starts with this word (32 GT/s only)
   * - ``phy_rx_valid_N``
     - in
     - 1
     - rx_clk_N
     - A word is present this cycle
   * - ``phy_rx_start_N``
     - in
     - 1
     - rx_clk_N
     - The word is the first of a block
   * - ``tx_fclk_N``
     - out
     - 1
     -
     - Forwarded transmit clock of lane N, core_clk inverted
   * - ``phy_tx_data_N``
     - out
     - 64
     - tx_fclk_N
     - Transmitted word
   * - ``phy_tx_hdr_N``
     - out
     - 2
     - tx_fclk_N
     - Sync header, valid with ``phy_tx_start_N`` at 32 GT/s, else 0
   * - ``phy_tx_valid_N``
     - out
     - 1
     - tx_fclk_N
     - A word is sent this cycle
   * - ``phy_tx_start_N``
     - out
     - 1
     - tx_fclk_N
     - The word is the first of a block
   * - ``ll_tx_data``
     - in
     - 1024
     - core_clk
     - Transmit beat, or a configuration beat
   * - ``ll_tx_valid``
     - in
     - 1
     - core_clk
     - A beat is presented
   * - ``ll_tx_cfg``
     - in
     - 1
     - core_clk
     - The presented beat is a configuration beat
   * - ``ll_tx_ready``
     - out
     - 1
     - core_clk
     - A data beat presented this cycle is accepted
   * - ``ll_tx_cfg_ready``
     - out
     - 1
     - core_clk
     - A configuration beat presented this cycle is accepted
   * - ``ll_rx_data``
     - out
     - 1024
     - core_clk
     - Receive beat, or a read response
   * - ``ll_rx_valid``
     - out
     - 1
     - core_clk
     - A beat is delivered this cycle
   * - ``ll_rx_flit_start``
     - out
     - 32
     - core_clk
     - Bit i is set where a flit starts at 4-byte word i of the beat
   * - ``ll_rx_cfg``
     - out
     - 1
     - core_clk
     - The delivered beat is a read response
   * - ``scan_clk``
     - in
     - 1
     -
     - Shift clock, 100 MHz, shift mode only
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in shift mode: every flop runs on scan_clk and resets are held inactive
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Shift enable
   * - ``scan_in``
     - in
     - 32
     - scan_clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - scan_clk
     - Scan chain outputs, defined only in shift mode (in func mode they carry each chain's last flop)

All outputs are registered, except ``tx_fclk_N``, which is core_clk inverted, forwarded from the leaf that clocks the lane's launch flops.
``ll_tx_ready`` and ``ll_tx_cfg_ready`` are never high in the same cycle.

Scan chains are grouped by clock root.
Chain N (0 to 15) holds the receive side of lane N.
Chain 16 + p (p = 0 to 7) holds the core side of partition ``u_pair_p``.
Chains 24 to 31 hold the top's own flops.

Lane words and blocks
---------------------

A block is two words on one lane, and ``phy_*_start`` marks its first word.
At 32 GT/s each block also carries a 2-bit sync header (``10`` for a data block, ``01`` for an ordered-set block), given with the first word.
At 64 GT/s there is no sync header and ``phy_tx_hdr_N`` is 0.
A transmitter always sends two-word blocks.
A retimer may lengthen or shorten an SKP ordered set, so a received SKP ordered set is one to four words long and ends where the next block starts.
On receive, a cycle with ``phy_rx_valid_N`` low carries no word and can fall anywhere, including between the two words of a block.

An ordered set is recognized by its first word, which is never scrambled.
Byte 0 of a word is bits 7:0.

.. list-table::
   :header-rows: 1

   * - Ordered set
     - First word
     - Second word
     - Use
   * - SKP
     - ``64'hAAAA_AAAA_AAAA_AAAA``
     - the same
     - Clock compensation, and a realignment point for the deskew
   * - EIEOS
     - ``64'hFF00_FF00_FF00_FF00``
     - the same
     - Reloads the scrambler seed, and starts training of a lane
   * - SDS
     - ``64'h5555_5555_5555_55E1``
     - ``64'h5555_5555_5555_5555``
     - Start of the data stream, after EIEOS

A block whose first word is none of these is a data block.
Data words are scrambled.
At 32 GT/s the transmitter uses 32 of every 65 cycles.
Cycle 0 is the first cycle after core reset in which ``ll_tx_cfg_ready`` is high, and cycle c is then a slot when (32 c mod 65) < 32.
Only a slot can have ``ll_tx_ready`` high, and the lane word of slot c is on ``phy_tx_data_N`` in cycle c + 6.
The count runs at both rates and only core reset restarts it, so neither a write of ``CTRL.RATE`` nor a retrain moves the pattern.

Scrambler
---------

Every lane has its own 23-bit scrambler, with the polynomial x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1.
Its state s[22:0] is loaded with the lane's seed at every EIEOS, sent or received.
For each data word, bit k (k = 0 to 63) is XORed with s[22], and the state then steps once:

.. code-block:: text

   feedback = s[22] ^ s[20] ^ s[17] ^ s[14] ^ s[6] ^ s[1]
   s        = {s[21:0], feedback}

So the state advances 64 steps per data word, and it does not advance on ordered-set words or idle cycles.
With scrambling disabled (``CTRL.SCRAMBLE`` = 0), data words pass unchanged and the state still advances.

Seeds belong to logical lanes.
Physical lane N uses the seed of logical lane 15 - N when ``CTRL.REVERSE`` is 1, and of logical lane N otherwise, in both directions and at both widths.

Lane map
--------

.. list-table::
   :header-rows: 1

   * - Width
     - Reversed
     - Physical lane N carries logical lane
     - Active physical lanes
   * - x16
     - no
     - N
     - 0 to 15
   * - x16
     - yes
     - 15 - N
     - 0 to 15
   * - x8
     - no
     - N
     - 0 to 7
   * - x8
     - yes
     - 15 - N
     - 8 to 15

In x16, logical lane l carries bits 64 l + 63 to 64 l of every beat.
In x8, a beat takes two lane words: logical lane l carries bits 64 l + 63 to 64 l in the first and bits 512 + 64 l + 63 to 512 + 64 l in the second.
Lanes outside the active set send nothing (``phy_tx_valid_N`` = 0), and their received words are ignored.
While ``phy_tx_valid_N`` is 0, ``phy_tx_start_N`` and ``phy_tx_hdr_N`` are 0, and ``phy_tx_data_N`` is not defined (it can carry the scrambler's mask).

Transmit
--------

A data beat is accepted at a core_clk edge where ``ll_tx_valid`` = 1, ``ll_tx_cfg`` = 0 and ``ll_tx_ready`` = 1.
A configuration beat is accepted at an edge where ``ll_tx_valid`` = 1, ``ll_tx_cfg`` = 1 and ``ll_tx_cfg_ready`` = 1.
A beat presented while its ready is low is not accepted and must be held.

``ll_tx_ready`` is high in a cycle exactly when the lanes will need a data beat for it: in x16, one per data lane word, and in x8, one per two data lane words.
It is low for lane words that carry ordered sets, for the idle cycles of 32 GT/s pacing, in x8 for the cycle after each beat's slot, accepted or missed, and during core reset.
The link layer must present a data beat whenever ``ll_tx_ready`` is high, sending its own idle flits when it has nothing else.
A cycle with ``ll_tx_ready`` high and no accepted data beat is a missing beat: the lanes send zero data (scrambled as usual), ``MISSING`` counts it and ``STATUS.MISSING`` is set.
A configuration beat held through such a cycle leaves it a missing beat.

``ll_tx_cfg_ready`` is high in a cycle exactly when ``ll_tx_ready`` is low, no read is outstanding (section Configuration) and the core is out of reset.
Both ready signals are registered, so the link layer knows a cycle ahead which kind of beat a cycle takes.

Latency counts from the core_clk edge that accepts a beat to the edge that launches its first lane word on ``phy_tx_data_N``.
It is 5 cycles in x16 at both rates.
In x8, the first half leaves after 5 cycles and the second half in the lane's next slot: 6 cycles at 64 GT/s, and 7 (once in 65 cycles 8) at 32 GT/s, where a lane's slots are two cycles apart and once in a period three.

After core reset, after a ``CTRL.RETRAIN`` command, and after a write that changes ``CTRL.WIDTH``, ``CTRL.REVERSE``, ``CTRL.RATE`` or ``CTRL.SCRAMBLE``, every active lane sends one EIEOS block and one SDS block before its next data.
Beats accepted up to two edges after the command or write, and those that complete the block then being filled, go out first with the old settings. No later beat does, and a block already begun, SKP or data, is completed first.
An SKP ordered set follows every ``SKP_INTERVAL`` data blocks on each lane, counted from the SDS.
Each active lane reloads its scrambler from the seed of its logical lane with the second word of every EIEOS block it sends.
A write of ``SEED_l`` or ``CTRL.REVERSE`` accepted at least 4 edges before the edge that launches that word is used, and a later one waits for the next EIEOS.

Receive
-------

Each lane, on its own rx_clk, finds ordered sets, descrambles data words, drops SKP words and moves data words into core_clk through an elastic buffer.
A lane is up once it has received an EIEOS followed by an SDS, and goes down at its receive reset, at an EIEOS, or while it is disabled.
Words received while a lane is down, in reset or disabled are dropped.
An SDS that follows no EIEOS is ignored, and data blocks between an EIEOS and its SDS are dropped.
An SKP ordered set between the SDS and the first data word leaves the SDS marker on that word.
The receive side does not check ``phy_rx_hdr_N``; blocks are typed by their first word alone.
Disabling a lane also empties its elastic buffer.
A core reset takes every lane down as a disable does, since the lane enables reset low, provided that rx_clk_N runs while they are low (section Resets).
Each lane then takes the reset receive settings and comes up at the far end's next EIEOS and SDS.

The deskew aligns the active lanes on the first data word after SDS.
``ll_rx_valid`` stays low until every active lane is up and aligned.
An active lane that goes down at an EIEOS stops receive as a receive reset does: within 24 cycles of that EIEOS at its pins the beats of the old training end and ``LANE_STATUS.ALIGNED`` reads 0 until the next alignment, and the words still in the buffers are dropped.
The first data word after each SKP ordered set is a marker too, and a lane that slips is realigned there.
When some active lanes reach a marker and the others do not, the larger group is taken to be in step.
If the lanes at a marker are fewer, they have lost words: they wait there while the others deliver beats up to their own markers, and their bytes in those beats are not defined.
Otherwise the lanes without a marker have gained words and discard them up to their next marker, and with two equal groups these lanes discard too.
When fewer than half of the active lanes slip, a realignment leaves the beat count, ``ll_rx_flit_start`` and the x8 pairing as they were, and the lanes that slipped cost only their own bytes from the slip to the marker.
A lane that waits longer than the deskew's capacity sets ``STATUS.DESKEW`` and receive stops until the next SDS on every active lane.
The capacity is 64 ns of skew between lanes at the receive pins, on top of the spread that the elastic buffers' synchronizers and the clocks' offset add.
With every lane on one receive clock at 64 GT/s, a lane whose marker comes up to 68 words after the earliest lane's is aligned, and one 69 or more words after it sets ``STATUS.DESKEW``.
Between lanes on different receive clocks the synchronizers move that limit by up to one word either way.

While receive is aligned and stalls because an active lane has no word, the deskew takes every other lane's words until that lane holds 63 past those of the last beat delivered, and holds the lane's elastic buffer from then until receive moves on.
A lane that received exactly 63 such words and then none is therefore held with its elastic buffer empty, and sets no ``EB_UNDERFLOW`` bit.

An elastic-buffer overflow on an active lane has the same outcome while the deskew waits at SDS markers or while receive is aligned: ``STATUS.DESKEW`` is set and receive stops until the next SDS on every active lane, because the lost word puts that lane out of step with the others.
The overflow reaches the deskew about six cycles after the word is lost, and the lost word is then still behind a full elastic buffer, so no beat that holds or follows it is delivered.
An alignment made in those cycles delivers its first beats, which are whole and in order, and then stops, and ``LANE_STATUS.ALIGNED`` reads 0 from then on.
Until receive stops, the other lanes that the deskew holds may overflow too and set their ``EB_OVERFLOW`` bits.
An overflow while no active lane waits at an SDS marker and receive is not aligned has no effect beyond ``EB_OVERFLOW``, since the lanes discard their words up to the next SDS then.

After ``STATUS.DESKEW`` the lane that waited keeps in its elastic buffer the words that it took in while the deskew held it, and drains them only at SKP and training ordered sets.
Until then its SDS marker arrives late by those words, so the limit above does not hold: a far-end retrain with the lanes still beyond the deskew's capacity either aligns or sets ``STATUS.DESKEW`` again, and the leading lane may also set its ``EB_OVERFLOW`` bit.
No beat of the training that went beyond capacity is delivered.

At 64 GT/s a 256-byte flit is two beats, and ``ll_rx_flit_start[0]`` is set on its first beat.
At 32 GT/s the beats carry the packed stream of 68-byte flits, 128 bytes a beat, and bit i of ``ll_rx_flit_start`` is set where a flit starts at bytes 4 i to 4 i + 3.
Flits are counted from the first data word after SDS, which starts a flit, and SKP ordered sets of any length leave the count unchanged.
In x8, two lane words form one beat, paired from the SDS marker.

At 64 GT/s x16, between SKP ordered sets, one 256-byte flit passes every two cycles each way.

A dropping write is a CTRL write that sets RETRAIN or changes WIDTH, REVERSE, RATE or SCRAMBLE, or a LANE_DISABLE write that changes any bit, even that of a lane outside the active set.
No receive beat is delivered from the edge at which it takes effect, and receive waits for the next SDS.
An alignment reached in that same cycle is abandoned too.

While ``ll_rx_valid`` is low, ``ll_rx_cfg`` is low and ``ll_rx_data`` and ``ll_rx_flit_start`` are not defined.
They are zero in most such cycles, but a beat that a dropping write or a core reset discards can still show on them.

Configuration
-------------

A configuration beat uses the low 64 bits of ``ll_tx_data``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Write data
   * - 43:32
     - Register address, in 32-bit words
   * - 63
     - 1 for a write, 0 for a read

The other bits, 62:44 and those above 63, are ignored.

A write takes effect at the edge after it is accepted.
A read's response goes out as a beat with ``ll_rx_valid`` = 1 and ``ll_rx_cfg`` = 1.
For a read accepted at edge a, the ``ll_rx`` registers load it at the first edge from a + 4 on at which they load no receive beat.
Its ``ll_rx_data`` holds the register value in bits 31:0, the address in bits 43:32 and, in bit 48, a 1 for an address that holds no register; the other bits and ``ll_rx_flit_start`` are 0.
One read is outstanding at most, since ``ll_tx_cfg_ready`` is low from the cycle after a read is accepted through the cycle in which its response is on ``ll_rx``.
Responses therefore come back in order.

Receive data never waits for a response and ``ll_rx`` has no back-pressure, so the wait follows the receive rate.
In x8 receive beats are at least two cycles apart, so the response is loaded by edge a + 5.
In x16 a beat goes out in every cycle in which every active lane has a word, and a free cycle comes only when the lane with the fewest words runs short.
At 32 GT/s that is frequent, since a lane carries 32 words in 65 cycles.
At 64 GT/s it happens once for each word that the far end's SKP ordered sets remove beyond its clock offset, and after a realignment the words that the lanes gained while receive waited go out first.
With the far end 300 ppm fast and sending an SKP ordered set every 370 data blocks, that is one free cycle in about 420 cycles for two-word SKP ordered sets and one in about 950 for one-word ones.
At the far end's limit of 1,600 data blocks with one-word SKP ordered sets it is one in about 81,000, and each word gained in a realignment costs as much again.

The bound is set by that worst case: 64 GT/s x16, every lane 300 ppm fast (rx_clk period 0.9997 ns) and one-word SKP ordered sets every 1,600 data blocks.
A lane then receives 3,200 data words in 3,201 x 0.9997 = 3,200.04 cycles, so each SKP interval leaves 0.0397 free cycles, and the next free cycle can take 26 intervals (83,201 cycles) to come.
Each word that the latest lane holds at the read's acceptance adds about 80,000 cycles, and a realignment can leave up to 69 such words (68 on one receive clock and one more between clocks).
The first edge from a + 4 on without a receive beat therefore comes within 5,644,870 cycles, and a read accepted at edge a is answered by edge a + 5,644,873, about 5.6 ms.
At 32 GT/s x16 a lane leaves 33 of every 65 cycles free, and the bound is a + 142.
The link layer can rely on every response arriving within these bounds, in order, unless a core reset comes first.

Registers
---------

Unused bits read 0 and ignore writes.
W1C bits are cleared by writing 1, at the edge after the write is accepted, and an event that reaches the bit at that same edge keeps it set.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - CTRL
     - 0 WIDTH, 1 REVERSE, 2 RATE, 3 SCRAMBLE, 8 RETRAIN
     - RW, RETRAIN reads 0
     - 0x008
     - WIDTH 0 is x16 and 1 is x8; RATE 0 is 64 GT/s with 256-byte flits and 1 is 32 GT/s with 68-byte flits; writing RETRAIN = 1 sends EIEOS and SDS on every active lane and drops receive alignment
   * - 0x001
     - SKP_INTERVAL
     - 11:0
     - RW
     - 370
     - Data blocks between SKP ordered sets; values below 32 act as 32. The far end must send SKP ordered sets at least every 1,600 data blocks, since a one-word SKP then still removes more than 300 ppm
   * - 0x002
     - LANE_DISABLE
     - 15:0
     - RW
     - 0
     - Bit N disables receive lane N. A bit of a lane outside the active set is kept and acts once a change of WIDTH or REVERSE makes the lane active
   * - 0x003
     - STATUS
     - 0 DESKEW, 1 MISSING, 2 REALIGN
     - W1C
     - 0
     - Deskew overflow; a missing transmit beat; a lane realigned at an SKP marker
   * - 0x004
     - EB_OVERFLOW
     - 15:0
     - W1C
     - 0
     - A data word arrived at a full elastic buffer on lane N and was dropped
   * - 0x005
     - EB_UNDERFLOW
     - 15:0
     - W1C
     - 0
     - Lane N's elastic buffer was empty in a cycle in which the lane was up, aligned and not held
   * - 0x006
     - LANE_STATUS
     - 15:0 UP, 16 ALIGNED
     - RO
     - 0
     - Lane N is up; receive is aligned
   * - 0x007
     - MISSING
     - 15:0
     - RW
     - 0
     - Missing transmit beats, saturating; any write clears it
   * - 0x010 + l
     - SEED_l
     - 22:0
     - RW
     - see below
     - Scrambler seed of logical lane l
   * - 0x020 + N
     - SKEW_N
     - 6:0
     - RO
     - 0
     - Words by which lane N's alignment marker followed the earliest active lane's, at the last alignment (at 32 GT/s in paced words), saturating at 127, and 0 for a lane outside that alignment

The seeds reset to these values, for l and l + 8: 0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB, 0x010F12, 0x19CFC9, 0x0277CE and 0x1BB807 for l = 0 to 7.

A read accepted at edge a returns every register as it stands after edge a + 1, so it sees every write accepted before it.
A beat missed at edge e (``ll_tx_ready`` high in the cycle before e and no data beat accepted at e) is counted in ``MISSING`` and ``STATUS.MISSING`` at edge e + 1.
Such a read therefore counts exactly the beats missed before edge a.
The receive bits trail their events through the lanes' synchronizers, so ``EB_OVERFLOW[N]`` is set within 30 cycles of the dropped word's arrival at the pins.
A lane reports its overflows one at a time, so a clear within 30 cycles of an overflow can be followed by the bit setting again.
A read accepted at or after the edge that loads an alignment's first beat into ``ll_rx`` sees ``LANE_STATUS.ALIGNED`` and every ``SKEW_N`` of that alignment.
After a dropping write accepted at edge w, ``ALIGNED`` reads 0 for reads accepted from edge w + 2 on, and a read accepted at w + 1 can still see 1.

``SKEW_N`` is measured where the markers leave the elastic buffers.
Each buffer's synchronizer adds one to two cycles, so ``SKEW_N`` is within one word of the skew between the markers at the receive pins at 64 GT/s, and within 1.5 paced words at 32 GT/s.
The exceptions come from words that a lane took into its elastic buffer while the deskew held it, which delay its markers until SKP and training ordered sets have drained them, and ``SKEW_N`` can be off by as many words: up to 7 after a far-end retrain while receive is aligned with more than 56 words of skew, and up to EB_DEPTH (24, the elastic buffer's depth) after ``STATUS.DESKEW`` or a stall of an active lane by more than 68 words.

When registers take effect
--------------------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Transmit
     - Receive
   * - WIDTH, RATE
     - At the retrain that the write starts
     - Alignment is dropped at the write and restarts on the next SDS
   * - REVERSE
     - At the retrain that the write starts
     - Alignment is dropped at the write; each lane's seed follows in that lane while it is in reset or disabled
   * - SCRAMBLE
     - At the EIEOS of the retrain that the write starts
     - In each lane while that lane is in reset or disabled
   * - SEED_l
     - At the next EIEOS sent (section Transmit)
     - In each lane while that lane is in reset or disabled (below)
   * - SKP_INTERVAL
     - From the next SKP ordered set or SDS
     -
   * - LANE_DISABLE
     -
     - At once, through the lane's synchronizer

Each receive lane loads its descrambler at every EIEOS it receives, from its own copy of its seed and scramble enable.
The copy follows ``SEED_l`` (of the lane's logical lane under ``CTRL.REVERSE``) and ``CTRL.SCRAMBLE`` only while the lane is stopped.
A lane is stopped during its receive reset (section Resets).
With rx_clk_N running, a disabled lane is stopped from at most 16 cycles after the disabling write is accepted until it is enabled again.
A lane must therefore stay disabled for at least 16 cycles for its new settings to take effect; a shorter disable takes the lane down but may leave the old settings.
It keeps the values that stand when it is enabled, so it gets every write accepted up to and including the write that enables it (``LANE_DISABLE``, or ``CTRL`` bringing it into the active set), and none after.

To change seeds, REVERSE or the scramble enable while the link runs, software disables the receive lanes, writes the settings, waits at least 150 cycles so that no earlier SDS is still in the channel, enables the lanes again and has both ends retrain.
An end whose receive lanes are down asks the far end, through the link layer, to write ``CTRL.RETRAIN``, and every active lane then realigns on the far end's SDS.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in their own clock domain.
In shift mode (``scan_mode`` = 1) they are held inactive.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What the other side sees
   * - ``core_rst_n``
     - 16 core_clk cycles
     - Every core_clk flop at both levels: registers to their reset values, transmit, deskew, lane map, flit count, the read sides of the elastic buffers
     - Each lane's write side stops writing and resumes after the read side has reloaded its pointer; the far end sees phy_tx_valid low, then EIEOS and SDS
   * - ``rx_rst_n_N``
     - 16 cycles of core_clk, and 8 rising edges of rx_clk_N while it is low
     - Lane N's capture, descrambler, lane state and the buffer's write side
     - The read side discards lane N's buffer and reloads its pointer; if lane N is active, receive stops and restarts on the next SDS

core_clk must run during ``core_rst_n``.
While ``core_rst_n`` is low, ``ll_tx_ready``, ``ll_tx_cfg_ready``, ``ll_rx_valid`` and every ``phy_tx_valid_N`` are low from the first core_clk edge.
While ``rx_rst_n_N`` is low, lane N's received words are dropped.
rx_clk_N may be stopped during its reset, and its 8 edges may come after it restarts.
rx_clk_N may also be stopped across a core reset.
A lane sees the core reset only through its enable, which it samples on rx_clk_N, so a lane whose clock gives no edge while the enable is low stays up, and ``LANE_STATUS.UP[N]`` reads 1, until the far end's next EIEOS.
``LANE_STATUS.UP[N]`` clears within 4 core_clk cycles of ``rx_rst_n_N`` falling, whether rx_clk_N runs or not, and receive stops within 24 cycles of a receive reset or a ``LANE_DISABLE`` change.
A far-end retrain that starts 16 or more cycles after a reset ends, or after the write that enables the lane is accepted, with rx_clk_N running, brings receive back.
``STATUS.DESKEW`` and ``EB_OVERFLOW`` may be set on the way and are cleared by software.
Receive settings written while a lane is in reset reach that lane if its reset ends at least 2 cycles after the write is accepted.

The two pointers of an elastic buffer are never reset separately.
Whenever either side leaves reset, the read side loads its pointer from the synchronized write pointer, and the write side writes only once it has seen the read side out of reset.
No word from before a reset of either side is delivered after the reset ends.
At the partition's ports, a word written before a receive reset or a disable can still leave on ``rx_data_L`` up to 8 cycles after the assertion while rx_clk_L runs, and the top drops it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Configuration beat and an SKP gap
     - The configuration beat is taken only with ``ll_tx_cfg_ready``, which is high in SKP gaps, paced idle cycles and the free x8 cycles; data never waits for it
   * - Read response and receive data in one cycle
     - The data beat goes out; the response waits for the first cycle without one
   * - Configuration write of WIDTH, REVERSE, RATE or SCRAMBLE during traffic
     - Beats accepted up to two edges after it, and those that complete the block then being filled, are sent with the old settings, then EIEOS and SDS; receive beats from the edge at which the write takes effect are dropped until the next SDS alignment
   * - Configuration write of a seed during traffic
     - Transmit uses it from the next EIEOS; receive lanes take it only while in reset or disabled
   * - RETRAIN while an SKP ordered set is due
     - The EIEOS and SDS go first, and the SKP count restarts after the SDS
   * - Write that starts a retrain while EIEOS or SDS blocks are being sent
     - The retrain starts again. Each active lane completes the block it is sending, then sends EIEOS and SDS with CTRL as it stands at that block boundary. Lanes that a new width leaves out stop after that block
   * - Missing transmit beat
     - Zero data goes out in its lane words, ``MISSING`` counts it and ``STATUS.MISSING`` is set
   * - Status event and a W1C write to the same bit in one cycle
     - The bit stays set
   * - Missing beat at the edge that accepts a write to ``MISSING`` or ``STATUS.MISSING``
     - Never happens: a configuration beat is accepted only after a cycle with ``ll_tx_ready`` low, so its edge is never a missed beat's. A beat missed at the next edge is the first counted after the write
   * - Write of ``LANE_DISABLE`` that changes only bits of lanes outside the active set
     - A dropping write like any other change: receive waits for the next SDS. The bits are kept and act once a WIDTH or REVERSE change brings those lanes into the active set
   * - Lane disabled inside the active width
     - It takes no part in alignment, and its bytes in delivered beats are not defined (they carry stale deskew SRAM data)
   * - Read of a register written by the previous configuration beat
     - Returns the new value
   * - Deskew SRAM read and write on one address
     - Never happens: a lane holds at most 63 words in its SRAM, and the deskew holds the lane's elastic buffer before its SRAM would fill
   * - Core reset during a transfer between clocks
     - The word in flight in an elastic buffer is either delivered before the reset or discarded, never delivered after it
   * - Receive reset of an active lane during traffic
     - ``ll_rx_valid`` goes low within the deskew's pipeline, ``LANE_STATUS.UP[N]`` clears, and receive restarts on the far end's next EIEOS and SDS
   * - Receive reset while rx_clk_N is stopped
     - As above; the write side clears once rx_clk_N gives its 8 edges inside the reset

Partition ports
---------------

``lphy_lane_pair`` holds physical lanes 2p and 2p + 1 of ``u_pair_p`` as local lanes 0 and 1 (L below).
Its PHY-facing ports are the top's, with N replaced by L.
Every output toward the top is registered, and every input from the top comes from a top register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - The top's core clock after its scan mux, and the raw core reset
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - scan_clk
     - Chains of receive lane 0, receive lane 1 and the core side
   * - ``tx_data_L``
     - in
     - 64
     - core_clk
     - Data word before scrambling
   * - ``tx_valid_L``
     - in
     - 1
     - core_clk
     - The lane sends a word in this slot
   * - ``tx_start_L``
     - in
     - 1
     - core_clk
     - First word of a block
   * - ``tx_hdr_L``
     - in
     - 2
     - core_clk
     - Sync header for ``phy_tx_hdr_L``
   * - ``tx_os_L``
     - in
     - 2
     - core_clk
     - 0 data, 1 SKP, 2 EIEOS, 3 SDS: the word is that ordered set's, and the partition sends its pattern
   * - ``tx_seed_L``
     - in
     - 23
     - core_clk
     - Seed loaded at each EIEOS sent
   * - ``tx_scramble_L``
     - in
     - 1
     - core_clk
     - Scramble enable, loaded at each EIEOS sent
   * - ``rx_seed_L``, ``rx_scramble_L``
     - in
     - 23, 1
     - static
     - Receive seed and scramble enable; the top changes them only while ``rx_ready_L`` is 0 and ``rx_enable_L`` is 0 or the lane is in reset
   * - ``rx_enable_L``
     - in
     - 1
     - core_clk
     - 0 disables the lane; crosses into rx_clk through a synchronizer
   * - ``rx_hold_L``
     - in
     - 1
     - core_clk
     - The elastic buffer's read side reads nothing this cycle
   * - ``rx_data_L``
     - out
     - 64
     - core_clk
     - Descrambled data word
   * - ``rx_valid_L``
     - out
     - 1
     - core_clk
     - A word is delivered
   * - ``rx_marker_L``
     - out
     - 2
     - core_clk
     - 0 none, 1 first data word after SDS, 2 first data word after SKP
   * - ``rx_up_L``
     - out
     - 1
     - core_clk
     - The lane is up (synchronized)
   * - ``rx_ready_L``
     - out
     - 1
     - core_clk
     - The lane's receive side is out of reset and enabled, and its buffer is running (synchronized)
   * - ``rx_overflow_L``
     - out
     - 1
     - core_clk
     - Pulse: a data word was dropped at a full buffer
   * - ``rx_underflow_L``
     - out
     - 1
     - core_clk
     - Pulse: the buffer was empty in a cycle without ``rx_hold_L`` while the lane was up
