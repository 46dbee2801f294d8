Release 1.2: deskew realignment after a lane loses words, and SKEW_N reads
==========================================================================

Run 21 is one ``make signoff SIGNOFF_JOBS=10`` in a fresh clone of commit e7fcf0f with an empty build folder: both levels to GDS, the sign-off command on each against the release bars, the own checks, the simulations, the known-fault cases of both and the hand-off.
Commit e7fcf0f is release 1.2.
Against run 20 it changes the top's deskew RTL for two faults, with a test for each in the bench, and two comments in the constraints and the flow.
The partition's RTL, constraints and flow are unchanged, and its routed netlist, SPEF, DEF and GDS have the same hashes as those built from commit 4446d6a in a folder of their own in this session.
The top's synthesized netlist, routed netlist, SPEF, DEF and GDS have the same hashes as those of the build of commit 559a6f0 on which the record figures were taken (below).
It took 2 h 8 min (7,663 s), most of it in the top's sign-off run, whose routing check ended last at 5,798 s into that run.
Its last line was ``7 passed, 0 failed``.

Realignment at a marker
-----------------------

When one lane's channel lost a data word between two SKP ordered sets, that lane reached its post-SKP marker a beat before the other lanes.
The deskew control then told every lane without a marker to discard up to its next one, which assumed that the lanes without a marker were the ones that had slipped.
Here they were the lanes that had not, so the fifteen good lanes dropped their words of one beat, the beat count moved and ``ll_rx_flit_start`` sat on the second beat of every flit until the next SDS.
At 32 GT/s every later beat carried the flit starts of the beat before it, and in x8 the pairing of lane words shifted.

The control now counts, at the head, the lanes that have reached a marker and those behind one, and takes the larger group to be in step (Interface, section Receive).
If the lanes at a marker are fewer, the control sends steps with ``hold_at_marker``, at which a lane whose head is a marker stays where it is, so the other lanes deliver their words up to their own markers and the waiting lanes' bytes in those beats are not defined.
Otherwise the lanes behind discard, as before, and with two equal groups they discard too.
The status that the decision reads is up to three steps late, so the control counts the groups for each head that the steps in flight can leave, and a realignment starts and ends with no step in flight.

The first layout of the change (commit 4e63122) failed sign-off setup at SS on two endpoints:

.. code-block:: text

   fail setup/func/SS: -0.007596 ns (at least 0), u_pair_3/rx_valid_1 to gen_lane[7].u_deskew_lane.status_sds[0]$_DFF_P_/D; 2 of 32302 endpoints miss, by 0.007835 ns in all

The capture from the partition's output register arrived at 0.898 ns and then passed the SDS distance's subtractor.
That path was unchanged, but it had only 15.4 ps by the flow's timer in the layout of commit 4446d6a and came out at 10.1 ps here, where sign-off read the trunk to ``u_pair_3`` 34 ps later than the flow.
The step decision through the new group counts met by only 6.1 ps, 240 ps of it a buffer chain from one status register to its many loads.
Commit 559a6f0 mends both at their cause.
The lane takes its word counts, SDS distance and hold from the read and write pointers alone, with and without the word captured now, and the capture only chooses between them.
The control registers the group counts, one cycle behind the status, so only a choice among them is left in the step decision; since a step sent in the cycle of the count moves the head one place further, each lane now reports five words of status.
A first version with four heads stalled one cycle in five in a burst of waiting steps, and the bench's 60-word wait (below) then ran past the deskew's 68 cycles and set ``STATUS.DESKEW``.

SKEW_N reads
------------

The control loaded every lane's marker age and the set of aligned lanes at the alignment, but the largest age four edges later, at the end of its comparison pipeline, and ``SKEW_N`` was the largest age less the lane's.
A read accepted in the cycles before the new alignment's first beat reached ``ll_rx`` combined a new lane age with the old largest age, and after power-up, since the largest age has no reset, it could read x.
The ages and the set of aligned lanes that a read uses are now copies that load with the largest age, and the largest age is registered into the read stage beside the lane's age, so every value of one read comes from one alignment.

Tests
-----

The bench gained two tests, run beside existing ones because the sign-off command allows twelve runs: ``lane_slip`` with ``flit68`` and ``skew_reads`` with ``cfg_reads``.
``lane_slip`` has one lane's channel lose a word, lose a block or repeat a word between two SKP ordered sets, in x16 at 64 and 32 GT/s and in x8, with scrambling off, and checks that every beat comes in order with its flit starts, the other lanes whole, and the lane's own bytes undefined only up to its marker.
``skew_reads`` has the far end retrain 22 times with random skews of 0 to 40 words, in x8 at both rates and x16 at 32 GT/s, reads ``SKEW_N`` of a random lane in every cycle that takes a configuration beat, and checks that each read gives the previous alignment's value or the new one, never an old one after a new one, and the new one from the first beat on; any read response with unknown bits is now an error in every test.
``realign_beyond_capacity`` now expects the other lanes to deliver while the slipped lane waits, until the wait passes the deskew's capacity and sets ``STATUS.DESKEW`` (65 beats in every run), and ``realign_after_lane_slips`` tells the lanes that wait from those that discard and adds a 60-word wait within capacity.

On the RTL of commit 4446d6a, before the change, the new checks fail:

.. code-block:: text

   lane6_loses_a_word_64gt_x16: ll_rx_flit_start 00000000 at epoch 10 beat 384, expected 00000001
   lane6_loses_a_word_32gt_x16: ll_rx_flit_start 00040002 at epoch 12 beat 384, expected 00100008
   lane1_loses_a_word_64gt_x8: ll_rx beat at cycle 5240 matches no expected beat (next expected: epoch 14 beat 191); pieces right: 0000000011111101
   lane1_loses_a_block_64gt_x16: 2 beats left out around the channel fault
   alignment 4: read of SKEW_3 accepted at edge 3853 (-4 edges from the first beat) returned 18; the previous alignment gave 0 and this one 2
   realign_after_lane_slips: 60 beats left out at the realignment, expected 0

With the change the bench passes, 15 of 15 items, in about 7 s of simulation for all twelve runs.

Mutants and coverage
--------------------

The top's mutation check catches 28 of 30 and 18 of 20 in control logic (29 and 19 in run 20), with survivors 0, 16, 97 and 104; the partition's is unchanged at 30 of 30 and 18 of 20.
Coverage at the top is 99.8% of lines and 99.7% of branches.
The branch that no run reaches is ``SKEW_N``'s saturation at 127 words: a lane's skew at an alignment cannot pass the deskew's 68 words, and only the old mixed reads, whose difference could wrap below zero, reached it.
Mutants 16 and 104 are the entry clock gate and the receive lane's ``typed_valid`` reset of runs 14 to 20 (104 was numbered 100 before the RTL grew), with their proofs in ``formal/``.
Mutants 0 and 97 are new, in the realignment, and no input at the ports tells them from the design: 0 can send a skip in the same cycle as the step past the markers, which a lane at a marker ignores, and 97 can deliver one more beat of the old training when receive leaves alignment in a realignment, which the interface allows (Simulations, section Survivors in the deskew's realignment).
That argument is read from the RTL and not proven.

Record
------

The top's record figures moved by more than 2%, so ``size``, ``placement``, ``slack``, ``constrained`` and ``exceptions`` were run with ``--record`` on the layout of commit 559a6f0, built at eight threads in a build folder of its own, and their figures went into runs/signoff.csv (commit e7fcf0f).
Its ``power`` run counted no partition power, because no whole partition run was in that folder, and gave the top's own 169.4 mW; with eight partitions at 6.14 mW that is 218.5 mW, within 2% of run 20's 221.6 mW, which stays in the file.

.. list-table::
   :header-rows: 1

   * - Top
     - Run 20
     - Run 21
   * - Synthesized cells
     - 39,756
     - 41,738
   * - Routed cells
     - 86,707
     - 88,413
   * - Setup at SS (sign-off)
     - +13.2 ps
     - +4.8 ps
   * - Hold at FF (sign-off)
     - +10.2 ps
     - +7.5 ps
   * - Power
     - 221.6 mW
     - 218.5 mW
   * - Static drop, VDD and VSS
     - 0.88% and 0.89%
     - 0.73% and 0.75%
   * - Wire length
     - 2,617,980 um
     - 2,640,451 um

Sign-off
--------

Both levels pass against the release bars, ``signoff/pending`` being empty:

.. code-block:: text

   SIGNOFF PASS lphy_lane_pair: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rugby_lphy: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's record check finds its 20 figures within 2% of runs/signoff.csv, power at 218.5 mW against 221.6 mW.
Its worst setup is +4.8 ps at SS, on the 700 um path into ``ll_tx_cfg_ready``, and its worst hold +7.5 ps at FF, into ``u_pair_5``.
The ``rtl`` check proves the routed top equal to the RTL except for 9 of 49,845 compare points, the registered count of active lanes among them, which rest on 20,000 random cycles.
The output of both runs is in runs/excerpts/.

All 19 own checks pass with the figures of the README, and the 10 known faults of the own checks and the 6 of the simulations fail as they must.
The flat func timing has +17.5 ps of setup at SS and +8.4 ps of hold at FF, flat shift hold +34.8 ps at SS and +8.4 ps at FF, and core_clk's insertion across the levels is 562.3 ps (586.6 ps in run 20).
The scan chains hold 48,553 flops, 14,089 of them the top's own.
The hand-off passes, with the top's early and late views within 1.3 ps of the netlist at the PHY's pins (transmit setup +0.7 ps at SS, +9.5 ps at FF, against +1.9 and +10.6 ps on the netlist).
``make doc-picture`` and ``make capture-pulse`` ran on the run's build after it ended; the capture pulse fails hold on 2,402 endpoints at FF (worst -104.3 ps) and 577 at SS (worst -18.9 ps), and on none with the lane settings and PHY inputs held (Integration notes, section Capture pulse).
CI (``.ci/run`` in a fresh clone with an empty HOME) passed on commit e7fcf0f, 9 steps in 899 s.

Comments
--------

The func constraints now say that the top's 800 ps bound from core_clk into each rx_clk, on the lane settings at the partitions' pins, is its own, tighter than the partition's 2000 ps on those inputs, and the crossing band's track sum in the flow's settings counts the eight M6 pairs of its 10.8 um pitch: (1980 + 1485 - 96) x 0.75 = 2,527 tracks, 81% for the 2,048 nets.
Neither changes a constraint or a setting.

Not run or not met
------------------

- Mutants 0 and 97 are argued, not proven, to change nothing at the ports, and mutant 16 is still checked only to a bound.
- The hold on the capture pulse is a report and not a target; pattern generation must keep the lane settings and the PHY inputs steady across it.
- The four-state netlist run by hand (tools/README.rst, ``FLOW-064``) was not repeated on this layout.
- The possible elastic-buffer fault on two short disables is not fixed.
