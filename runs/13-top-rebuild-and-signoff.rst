Top rebuilt with scan_clk on the trunk and a denser grid, and its full sign-off run
==================================================================================

Three changes from the findings of runs 10 and 11 went into the top, which was rebuilt from synthesis to GDS at eight threads (`make rugby_lphy-gds`), on the signed-off partition of run 09:

* The partitions' ``scan_clk`` pins are driven from the top's core clock mux output, and the clock tree script hangs each of them on the trunk leaf of the partition's ``core_clk`` pin (flat shift hold of -566.4 ps in run 11; the specification records this change after the freeze).
* The top's grid has M5 straps every 5.4 um (10.8 before), M6 pairs every 10.8 um over the crossing band as over the SRAMs (21.6 before) and eighteen M7 pairs per partition width (nine before), for the 3.0% drop of run 10.
* The floorplan check judges the link-layer data bits that feed a centre output's register with the centre pins, so ``ll_tx_data[63]`` beside ``ll_tx_cfg_ready`` passes; the placed top passes all 43 checks.

The own core_clk check across the levels then counted the 29,760 receive registers, which core_clk now reaches through each partition's receive clock mux, as sinks it does not reach; a register that another clock reaches in the mode is now that clock's sink, and a new known fault shows that a register that no clock reaches still fails the check.
The Makefile's default thread count is now eight, the count at which runs 09 to 13 were built.

Flow reports
------------

The flow's own figures (SPEF, four scenes) beside those of the rebuilt top of run 10:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10, rebuilt
     - Run 13
   * - Setup WNS, func SS / FF
     - -48.7 / -11.9 ps
     - -51.6 / -15.1 ps
   * - Hold WNS, func SS / FF, shift SS / FF
     - +36.1 / +10.4 / +40.8 / +8.4 ps
     - +36.1 / +9.9 / +38.7 / +6.2 ps
   * - Cells (no taps, fill or macros), buffers
     - 84,761, 23,973
     - 85,065, 24,413
   * - SLVT share (own check)
     - 16.1%
     - 15.4%
   * - Crossing band, centre cut, M2 / M4 / M6 of usable tracks
     - 56.6% / 76.1% / 72.8%
     - 56.7% / 78.3% / 76.8%
   * - Global-route edges over the adjusted capacity in the band, overflow of full capacity
     - 107, 0
     - 114, 0
   * - Router violations
     - 0
     - 0
   * - Top grid drop, placement stage's own estimate
     - 1.22% on VDD
     - 0.40% on VDD, 0.35% on VSS

Setup misses are the same as in run 10: every one starts in a partition and is timed through its Liberty view, the 16 receive chains' ``scan_out`` at -41.7 to -51.6 ps and the transmit outputs at -24.4 to -43.1 ps (SS), and six core_clk paths on the partitions' core chains in func mode: ``scan_in[19]`` into ``u_pair_3`` at -34.8 ps and ``scan_out[17]`` to ``scan_out[21]`` at -0.9 to -10.7 ps.

Own checks and simulations
--------------------------

`make own-checks` and `make simulations SIM_STAGE=final` were run on the routed partition of run 09 and this top; 4 of the 14 own checks fail, all of them flat timing.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - SS
     - FF
     - Outcome
   * - rx_clk insertion to the capture registers, from the partition pin / from the top's pins
     - 350 ps
     - 146.2 / 172.2 ps
     - 78.6 / 93.9 ps
     - pass
   * - Transmit data against the forwarded clock at the partition edge
     - 40 ps
     - data leads by 22.0 ps at most
     - 18.3 ps
     - pass
   * - core_clk skew in a partition
     - 80 ps
     - 24.4 ps
     - 15.9 ps
     - pass
   * - core_clk skew and insertion across levels
     - 100 ps, 595 ps
     - 61.2 ps, 582.6 ps
     - reported
     - pass
   * - Utilization, channels, SLVT share
     - 58%, 10 um, 32%
     - 56.5%, 8.064 um, 0.0% (4 cells) and 15.4%
     -
     - pass
   * - Flat timing, func, setup / hold
     - 0
     - -133.4 / pass
     - -4.8 / pass
     - fail
   * - Flat timing, shift, setup / hold
     - 0
     - pass / -2.6
     - pass / -105.6
     - fail

The flat shift hold went from -566.4 ps at SS and -223.1 ps at FF (run 11) to -2.6 and -105.6 ps.
Both remaining misses end on the functional D pin of a scan flop in a partition's receive side, which scan_en deselects in shift mode: ``rx_seed[17]`` of lane 11 into ``scrambler_state[17]`` at SS, and ``phy_rx_data_10[34]`` into ``capture_data[34]`` at FF.
The inputs are timed in shift mode against scan_clk's mean arrival, and the receive registers take scan_clk through the trunk, the partition's clock mux and its receive tree, about 140 ps after that mean at FF.
They would matter in a capture cycle on scan_clk, which is not one of the two signed-off modes.
The flat func misses are the scan inputs of the receive chains in func mode (-133.4 ps, as in run 11) and ``phy_tx_start_9`` at FF (-4.8 ps).

The scan shift passed through all 3 partition chains and all 32 top chains (48,285 flops), the four-state check saw no unknown control output in 1,000 edges, and the transmit latency on the routed netlists was 5 cycles in x16 and 6 for the second half of an x8 beat.

Sign-off
--------

The sign-off command was run in full on the rebuilt top at commit 9953ed5 (`signoff run signoff/rugby_lphy.toml -j 13 --record`), the first top run to reach its end: 2 h 34 min (9,231 s): drc ended after 73 minutes, the constraint audits after 106, the drop after 123 and the routing check, last, after 154.
The verdict was ``SIGNOFF FAIL``, 18 checks passed.
Ten checks failed only on the pending list itself, which still held rows from run 10 for checks that now pass (gatesim, routing, ir, drc, lvs, clocks, sdc, constrained, exceptions, record): each says "nothing fails under the pending row", and those rows are removed.
The whole output is in runs/excerpts/rugby_lphy_signoff.txt and the figures in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
     - Figure
   * - slack
     - open, 38 of 42
     - setup func SS -9.7 ps (``scan_in[19]`` into ``u_pair_3/scan_in[2]``); output setup func SS -50.9 ps on the 16 receive chains' ``scan_out``; hold func FF -11.1 ps and shift FF -14.8 ps on five and six of the core chains' ``scan_in[16..23]``
   * - ir
     - pass
     - 0.92% on VDD, 0.93% on VSS, against 1% (3.0% in run 10)
   * - drc
     - pass
     - 541 of 2,703 windows drawn
   * - routing, lvs
     - pass
     -
   * - power
     - pass
     - 219.7 mW, each partition counted at the 6.133 mW of its own run
   * - crossings, gatesim, mutants, clocks, sdc, constrained, exceptions
     - pass
     - the mutants' three survivors are those of run 12
   * - levels
     - open
     - the partition's report of run 09's build said PASS but named ``rtl/top/rugby_lphy.sv`` as changed since its run

The phy_tx outputs, which missed by 14.6 ps in run 10, pass.
The scan inputs of the core chains have a window of about 265 ps at SS between the port's 500 ps budget (launched from the mean register arrival, 561 ps) and the partition's ``core_clk`` pin at 330 ps; the hold buffers that FF needs fill it, so one port misses setup at SS and five miss hold at FF.

The partition was then run through the sign-off command again on the same build at commit 7d4f332 (`signoff run signoff/lphy_lane_pair.toml -j 13 --record`): ``SIGNOFF PASS``, 26 checks, setup +38.0 ps, hold +4.9 ps, 6.142 mW, in about 11 minutes.
The top's levels check, run alone afterwards (`--only levels`, with its own output folder), then found the partition's report current and passing; its one failing item was the pending row that this run removes.
