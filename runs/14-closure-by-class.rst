Closure by class: scan-port budgets, forwarded clocks, the rx_rst_n change and a full sign-off run
=================================================================================================

The top was rebuilt from synthesis to GDS at eight threads with five changes, on the partition of run 09, which make rebuilt unchanged (the same netlist and views, byte for byte):

* The locked limits gained a port row ``scan_*`` for func mode, 0 to 0.25 ns each way, and goals on both die areas. The top's func constraints budget every scan port at 250 ps (500 ps before), since the scan ports carry no data in func mode.
* The top's synchronized copy of each ``rx_rst_n_N`` in core_clk is held inactive while ``scan_mode`` is 1, like every other synchronized reset (RTL change after the freeze, recorded in the specification).
* The route stage pads each scan input whose first flop lies in a partition with delay cells up to a hold margin of 35 ps at FF (17 ports, one or two ``BUFx2`` each).
* Each ``tx_fclk_N`` gets two delay cells ahead of its port buffer.
* The flow's extraction takes the platform's cut resistances (the technology LEF has none), and the route stage's setup repair keeps 10 ps of margin.

Each class of run 13's violations is taken below with its cause, the fix and the paths before and after.
The flow's final timing, on its own extraction, is positive in both modes at both corners: setup +0.2 ps at SS and +6.0 ps at FF, hold +36.1, +9.9, +40.0 and +9.9 ps (func SS, func FF, shift SS, shift FF); 85,006 cells with 24,599 buffers, 14.3% SLVT, no router violation, and 157 global-route edges over the adjusted capacity in the crossing band (114 in run 13), none over the full capacity.

Top scan ports
--------------

In run 13 the core chains' ``scan_in[16..23]`` had a window of about 265 ps at SS between the 500 ps budget and the partition's ``core_clk`` pin, which the hold buffers for FF filled, and the receive chains' ``scan_out`` missed the 500 ps budget by 50.9 ps.
With the quarter-period budget the window is about 515 ps, so the hold delay costs nothing.
Hold at FF still needs it: sign-off read the trunk into ``u_pair_2/core_clk`` at 390.2 ps, where the flow read 367.5 ps, so the flow's +6.2 ps was -14.8 ps at sign-off.
The route stage now asks 35 ps of its own hold margin on these inputs, which it meets with one or two cells per port; the receive chains' inputs, also short of the margin, got them too.

.. list-table::
   :header-rows: 1

   * - Sign-off item (func unless noted)
     - Run 13
     - Run 14
   * - setup, SS
     - -9.7 ps, ``scan_in[19]`` to ``u_pair_3/scan_in[2]``
     - -29.5 ps on a crossing path (next section); the scan inputs pass
   * - output setup, SS
     - -50.9 ps on 16 ``scan_out``
     - +58.8 ps, ``phy_tx_start_9``
   * - hold, FF
     - -11.1 ps, ``scan_in[18]``
     - +4.9 ps, ``u_transmit_map.tx_data[153]`` to ``u_pair_1/tx_data_0[25]``
   * - hold, shift FF
     - -14.8 ps, ``scan_in[18]``
     - +4.9 ps, the same path

A crossing path that the flow's extraction reads short
--------------------------------------------------------

The one setup miss of the rebuilt top is the 700 um path from ``u_transmit_map.beat_input[998]`` to ``beat_cross[998]`` (two endpoints, -29.5 ps at SS), ten inverters on M4 and M6 with 43 ps of clock skew against it.
The flow read it above +10 ps.
The flow extracted with the layout tool and sign-off with OpenROAD, from the same rules file: on the same layout the first gave the trunk net ``clock_trunk_12_net`` 26.4 fF and 2.634 kohm, the second 28.8 fF and 2.644 kohm.
Before the cut resistances were set, the flow's wires also lacked the vias' resistance; now the resistances agree within 1%, and the capacitance still differs by up to 9% on long nets.
The cause is the extraction tool, not the layout, and it is left open in this run.
A rebuild with the route stage's setup margin at 40 ps, which covers the gap on the longest crossing paths, is the next step (run 15).

Forwarded clocks and the transmit outputs
-----------------------------------------

Flat timing missed the PHY's setup on ``phy_tx_start_9`` by 4.8 ps at FF in run 13, and by 26.9 ps at SS once the scan budgets no longer hid it, while sign-off passed the same outputs with +31.9 ps at SS.
The data leaves on core_clk's rising edge and ``tx_fclk_N`` on its falling edge, through the same trunk.
The trunk's inverters pass the falling edge about 50 ps sooner than the rising one (for ``u_pair_4``, 270.6 ps early against 364.1 ps late at the partition's pin at FF), because their outputs load the stages unequally, and ``CKINVDCx20``'s input capacitance spans 9.6 to 14.3 fF between the early and late analysis.
Sign-off's timer credits the whole gap between the late rising and the early falling arrival at the last common pin as reconvergence pessimism (87.5 ps on lane 9 at FF), while the layout tool's timer, which the flow and the flat checks use, credits only the part that variation causes (36.6 ps).
The gap between rising and falling edges is not pessimism, so we take the smaller credit as the true one, and sign-off's slack on the transmit outputs as optimistic by about 50 ps.
The fix is two ``BUFx2`` cells in each forwarded clock ahead of its port buffer, which move the edge later into the PHY's hold margin of about 390 ps; the partition's 40 ps window at its own edge is not touched.

The view's error against flat, over all 1,088 transmit outputs, both in the layout tool's timer (``make tx-outputs``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13, SS
     - Run 13, FF
     - Run 14, SS
     - Run 14, FF
   * - Worst slack through the partition's view
     - -43.1 ps
     - -15.1 ps
     - +0.2 ps
     - +6.0 ps
   * - Worst slack, flat
     - -26.9 ps
     - -4.8 ps
     - +16.3 ps
     - +16.2 ps
   * - View minus flat, every output
     - -16.4 to -15.8 ps
     - -10.4 to -9.9 ps
     - -16.3 to -15.7 ps
     - -10.3 to -9.9 ps
   * - Sign-off, output setup
     - +31.9 ps
     - +42.5 ps
     - +58.8 ps
     - +64.4 ps

The view is pessimistic against flat by 10 to 16 ps on every output, evenly, so the difference between the runs of run 13 was the timers' credit, not the view.

Flat timing
-----------

The flat func checks now pass: setup +16.3 ps at SS and +16.2 ps at FF, both on ``phy_tx_start_9``, and hold +2.5 ps at FF (``ll_tx_data[500]`` to its input register).
The receive chains' scan inputs, which missed by 133.4 ps against the old budget, pass; the flat script reads the constraints in sign-off's order (constraints, then parasitics, then propagated clocks), from the kit's own sequential libraries, where sign-off takes a copy without the clock gates' enable conditions.

Flat shift hold is still open: -14.3 ps at SS (``phy_rx_data_8[34]`` into a capture flop) and -102.0 ps at FF (``rx_seed[5]`` of lane 11 into a receive scrambler flop), 149.5 ns of negative hold in all at FF.
Every miss ends on the functional D pin of a receive scan flop, which scan_en deselects in shift mode; the cells' hold check on D does not depend on their scan enable.
The launch is on the top's register tree, early (326.6 ps at FF), and the capture on the trunk, the partition's scan_clk port buffer, its receive clock mux and the capture branch, late (464.3 ps), so the trunk's early and late spread of about 89 ps at FF counts in full.
A tap of the partitions' ``scan_clk`` pins earlier on the trunk was worked through on run 13's layout and rejected: the receive-to-core synchronizer paths inside the partitions (``write_gray`` into ``u_write_gray_sync.stage_first``) have 78.6 ps of hold at FF, with the trunk's spread credited back to them because both ends share it, while the capture flops need about 110 ps earlier.
The specification now says that flat timing is the only check of these paths in shift mode, since the partition's views are func-mode views and the shift constraints hold every rx_clk at 0.

Own checks
----------

The rx_clk insertion check now judges every sink of each lane from the top's ``rx_clk_N`` pin (1,884 sinks a lane: capture registers, descrambler, lane state, the elastic buffer's entries and their 24 clock gates, pointers and synchronizers), where run 13 judged the capture registers alone: 329.0 ps at SS and 183.7 ps at FF, against 350 ps, on both run 13's layouts and these (the partition is the same).
Its new known fault, 200 ps on one entry clock gate of lane 11, fails it at 506.4 ps.
core_clk insertion across the levels is 580.7 ps at SS (582.6 ps in run 13), and the skew across the levels 73.3 ps (61.2 ps).

SRAM power
----------

The drop analysis of run 13 counted each SRAM at the power that the power report gives it at the workload's activity, 5.555 to 5.824 mW (runs/excerpts/rugby_lphy_sram_power.txt), above the 2 mW that the statement of work assumes, so ``[power] macro_mw`` is not needed.

Testbench and known weaknesses
------------------------------

The specification bounded neither the wait of a read response behind receive data nor the outcome of a far-end retrain beyond the deskew's capacity, and the bench gave up on a response after 4,000 cycles.
The bound is now derived in Interface, section Configuration beats, from the receive rate at the far end's limits (a + 5,644,873 at 64 GT/s x16, about 5.6 ms; a + 142 at 32 GT/s; a + 5 in x8), and the bench fails one cycle past it.
It was checked by a direct count and by a discrete model over 252 phase and SKP offsets, which agree at 0, 1, 68 and 69 held words; the RTL was not simulated at that worst case.

``EB_OVERFLOW`` on the leading lane after a retrain beyond capacity was reproduced (``+test=sds_align``, the far end retraining 120 cycles after the slip) and traced.
While the leading lane waits beyond capacity its SRAM fills to 63 words and the hold stops its elastic buffer's reads, so 12 to 17 words pile up there.
The timeout empties the SRAM but not the elastic buffer, which is written and read at one word a cycle and drains only at SKP and training ordered sets, so those words delay the lane's next SDS marker, and a training still beyond capacity can fill the buffer to 24 words.
This is now stated in Interface, section Receive, and the sds_align run checks it: no beat of the slipped training is delivered, DESKEW is set if the retrain delivers nothing, and only the leading lane may set ``EB_OVERFLOW``.
Seed 1 shows a second timeout, seed 2 an alignment with 288 beats of correct data.

The trace also showed a fault.
With the retrain just before the deskew's timeout (``+test=sds_align +seed=1 +retrain_wait=90``, and seed 3), the leading lane's elastic buffer drops words in the cycles in which the deskew aligns, and that lane is delivered shifted by the dropped words until the next SKP marker, with no status beyond ``EB_OVERFLOW``; the scoreboard reports one lane of sixteen wrong.
The fix, which needs an RTL change after the freeze and a new layout, is to pass each deskew lane's overflow report to the deskew control and to block alignment, leave it and time out while an active lane reports one (the report arrives about 6 cycles after the drop, before the gap reaches ``ll_rx``).
It is not made in this run, and the case is a listed miss (``signoff/pending``, receive_overflow_alignment).

A new subtest (``ppm_eb_overflow_clock_stopped``) stops lane 1's rx_clk inside a receive reset six times after an elastic-buffer overflow and checks that a cleared ``EB_OVERFLOW`` bit stays clear.
After the rx_rst_n change the top's mutant draw moved: the old survivor on ``!rx_ready`` became a mutant that the bench catches, and two survivors remain at the top (16, an entry clock gate's clock inverted, and 100, a lost reset on lane 15's ``typed_valid``), with the partition's four of run 09 (18, 94, 100, 101).
No new test kills any of them.
Four are argued equivalent at the ports that the bench sees:

* Top 16: the gate's enable changes only on rising edges and its data comes from rising-edge registers, so the inverted gate captures the same word half a cycle early, and the read side reaches that entry two or more core cycles after the write pointer has passed it; only a stitched netlist's scan shift would show it.
* Top 100: the only difference is the first rx_clk edge of a receive reset, where lane state, marker and word valid are still held, so only the descrambler moves, and the EIEOS that must come before the lane can come up reloads it from the seed.
* Partition 100: the scrambler enable follows the scheduler's ``slot_scramble``, which changes only when a training starts, and every active lane sends EIEOS and SDS before data, so both versions hold the new value by the first data word.
* Partition 101: the mutant loads the same read pointer one cycle earlier after a core reset with rx_clk stopped, since the pointer and the running flag pass identical synchronizers in simulation; the wait that it drops exists for uneven settling, which the simulation does not model.

Partition 18 (the overflow report held as a level) and 94 (underflow reported while held) remain open: the first needs a report in flight when rx_clk stops, which the new subtest did not hit, and the second an empty elastic buffer in a held cycle, which needs the hold threshold stated exactly.
The rx_rst_n change is not yet shown in the four-state simulation, which would need receive traffic and then a window with ``scan_mode`` high and every ``rx_rst_n_N`` unknown; the scan shift simulation does not depend on it.

Sign-off
--------

The sign-off command was run in full on these layouts at commit b39465f, the partition first (for the levels check) and then the top, each with ``--record``.
It ran 2 h 25 min for the top at eleven jobs. The partition gave ``SIGNOFF PASS``, 26 checks.
The top gave ``SIGNOFF FAIL``: 26 checks pass, among them drc, lvs, routing, levels (the partition's report now current), the goals on both die areas, gatesim, mutants, crossings and power (217.7 mW).
Slack is open only on the crossing path above (-29.5 ps), which run 15 fixes.
The drop on VSS fails at 1.22% against the top's 1% share, at lane 3's SRAM clock buffer (7.7 mV); it was 0.93% in run 13, and VDD passes.
The hot spot is one of the clock buffers that drive the SRAMs' clock pins from the channel beside each SRAM, and it is not yet diagnosed.
The whole output is in runs/excerpts/rugby_lphy_signoff.txt, and runs/signoff.csv holds the recorded figures.
