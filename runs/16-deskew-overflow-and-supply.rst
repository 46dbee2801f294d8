Deskew on elastic-buffer overflow, SRAM clock buffers on the grid, and an ECO stage
====================================================================================

This run rebuilt both levels from the RTL after the third change since the freeze, with the SRAM clock buffers moved onto the supply straps and a new ECO stage on the routed top.
Both levels were built at eight threads in a build folder of their own while the changes were made, and the result is the layout of the RTL and flow of commit ac7746f, which the clean run of run 17 rebuilt byte for byte.

Receive data shifted without status
-----------------------------------

Run 14 left a fault open: with a far-end retrain just inside the deskew's timeout (``+test=sds_align +seed=1 +retrain_wait=90``, and seed 3), the leading lane's elastic buffer dropped words in the cycles in which the deskew aligned, and the lane was delivered shifted until the next SKP marker, with no status beyond ``EB_OVERFLOW``.
The deskew control now takes each lane's overflow report, registered once at the control as the other status is.
An overflow on an active lane blocks an alignment and times out a wait at SDS markers, and an aligned deskew leaves alignment on it, each with ``STATUS.DESKEW`` (Interface, section Receive).
The report reaches the control about six cycles after the loss, and a buffer loses words only when it is full, so the gap is still behind a full buffer when alignment stops.

The testbench, first run unchanged against the new RTL, passed 14 of its 15 runs; the one failure was the subtest that let every lane's buffer overflow while aligned and expected delivery to go on (``ppm_eb_full_on_every_lane``: 392 beats delivered, ``STATUS.DESKEW`` read 1).
That subtest now checks the specified outcome, and both retrain cases run in the bench.
With the change both retrain cases deliver five or six whole beats and then stop with ``STATUS.DESKEW`` set (seed 1: ``EB_OVERFLOW`` 0x0010; seed 3: 0x0400), and the overflow subtest delivers 392 of 1,613 beats before the stop and recovers after a far-end retrain.
On the previous RTL (the two files of commit 8c06f65 in a copy) both retrain cases fail on the shifted lane (``pieces right: 1111111111101111``) and the overflow subtest fails with 1,146 errors.
The sign-off command allows twelve bench runs, so the plain ``sds_align`` run gave way to the two retrain cases and ``x8`` and ``tx_gaps`` share one run.
The whole bench passes, 15 of 15 items.

The mutant check after the change reports 29 of 30 caught and 19 of 20 in control logic at the top, with survivors 16 and 100 as before (both argued equivalent in run 14), and 30 of 30 and 17 of 20 in control logic in the partition, with survivors 94, 100 and 101 (100 and 101 argued equivalent in run 14).
Partition mutant 18 (an overflow report held as a level) is now killed by the overflow subtest with the receive clock stopped, which retrains after each reset and tries ten times; it hits the report in flight on chance, two of the first six tries in a trial.
Partition 94 (an underflow reported while the lane is held) still has no test, because the specification does not say at the pins when a hold begins; it is not equivalent, and it stays a listed weakness.

The four-state simulation now brings receive up on every lane, then sets ``scan_mode`` to 1 with every ``rx_rst_n_N`` unknown for 24 scan_clk edges, and no control output becomes unknown; with the scan_mode term taken out of the lane settings' reset copy (``make four-state-scan-case``) it fails with 12 unknown bits, the first on ``ll_rx_valid``.
The transmit latency bench also measures x16 reversed and x8 reversed: 5 cycles in x16 either way, 5 and 6 for the halves of an x8 beat either way.

Supply drop at the SRAM clock buffers
-------------------------------------

Run 14's worst drop on VSS, 7.7 mV (1.22% against the top's 1% share), was at lane 3's SRAM clock buffer, a BUFx16f placed at the edge of the SRAM's halo.
The core grid's M5 straps stop at the halos, so the M1 and M2 rails of the rows beside an SRAM end up to 5.4 um past the last strap (here from 365.2 to 370.5 um).
The drop rose along the rail from 6.2 mV to 7.7 mV over the last 1.6 um, which is the buffer's current through about 5 um of rail.
The clock tree stage now centres each SRAM clock buffer on the last VDD and VSS strap pair before the halo, on the side of the SRAM's logic, which adds about 5 um of wire to each SRAM's clock.

Sign-off's drop check on the rebuilt top (``signoff run signoff/rugby_lphy.toml --only ir,slack -j 10``, its own output folder) then read:

.. list-table::
   :header-rows: 1

   * - Rail
     - Run 14
     - Run 16
   * - VSS
     - 1.22% (7.7 mV), lane 3's SRAM clock buffer
     - 0.89% (5.6 mV)
   * - VDD
     - within 1%
     - 0.88% (5.6 mV), a repeater under the link-layer pins at (600.0, 162.8)

The first attempt at this check stopped after 34 minutes because the top's configuration reads the partition's sign-off report, which that build folder did not hold; the report of run 14's partition run, on the same partition layout, was put there for the second.

A path that sign-off reads short
--------------------------------

The rebuilt top first passed 41 of sign-off's 42 slack items.
The miss was setup at SS, -0.6 ps, on the 700 um path from ``u_transmit_map.beat_input[3]`` to ``ll_tx_cfg_ready``'s register, which the flow read at +15.0 ps.
It ends in a hold buffer (``hold68431``, BUFx2 RVT, 27.7 ps at SS) that the route stage put at the register's D pin on the first route's wires; sign-off read that pin's hold at 52.6 ps at FF with the buffer, so 40 ps without it.
The new ECO stage (``flow/rugby_lphy/eco.tcl``, between route and fill) removes a hold buffer on a register path within 20 ps of setup at SS when every path through it keeps 15 ps of hold in both modes at both corners without it, and routes the change.
On this layout it removed that one buffer (hold 49.5 ps in the flow, 37.4 ps without it).

After the ECO, sign-off's slack checks pass, 42 of 42 items, and the flow's own final timing is unchanged (setup +1.2 ps at SS on a transmit output, +7.6 ps at FF; hold +36.1 ps and +10.1 ps).

Flat shift-mode hold, a third attempt worked through
----------------------------------------------------

Flat shift hold on the receive flops' D pins stays at -14.6 ps at SS and -103.4 ps at FF on this layout.
Two more levers were worked through on run 15's arrivals at FF (``u_pair_5``), and neither was built:

* The trunk's early and late spread. From the clock mux to a partition's pin, the eight CKINVDCx20 stages take 215.4 ps early and 292.6 ps late, 1.36 times as long, where the 5% derates alone give 1.11. The library gives each inverter's input 9.5 to 14.4 fF, and the early and late delays take the two ends of that range. A trunk of BUFx24 (2.3 to 2.8 fF; its one stage at the root reads 14.9 and 17.0 ps) would take about 50 ps from the partitions' late arrival, which leaves the capture paths some 50 ps short, and it would move the core_clk insertion (586.6 ps of 595) and the forwarded clocks' balance, which were set for the inverter trunk.
* The balance of the trunk against the top's register tree. The partitions' registers would have to take the clock about 105 ps earlier than the top's at FF, about 170 ps at SS, against the 100 ps limit on skew across the levels (77.6 ps now), and the paths from the top into the partitions would lose that much setup.

With run 13's tap of scan_clk on the trunk (from -566.4 to -105.6 ps) and run 14's earlier tap, which would break the receive-to-core synchronizer paths (79.0 ps of hold at FF here), that makes three attempts.
The item stays in ``signoff/pending`` with its figures, and a fix needs a receive-side scan clock that reaches the partitions earlier than the trunk can.

Checks and figures
------------------

The own checks on this layout before the ECO (``make own-checks``): flat func setup +14.7 ps at SS, hold +6.6 ps at FF; core_clk insertion 586.6 ps across the levels and skew 77.6 ps (580.7 and 73.3 ps in run 15, from a new placement of the top); rx_clk insertion 329.0 ps at SS over every sink; the transmit window 22.0 ps at SS; utilization 56.5% and channels 8.064 um; flat shift hold as above.
Not run on this layout: drc, lvs, routing and the constraint audits, which the clean run of run 17 covers.
