Clean make signoff, both levels pass
====================================

Run 18 is one ``make signoff SIGNOFF_JOBS=12`` in a fresh clone of commit a5f126c with an empty build folder: both levels to GDS, the sign-off command on the partition against the release bars and on the top with ``--record``, the own checks, the simulations, the known-fault cases of both and the hand-off.
Against run 17 it has the SRAM model's fix (commit 4bd3390) and a ``make signoff`` that also runs the known-fault cases and fails the hand-off on a ``FAIL`` line of the PHY timing reports.
The layouts came out byte for byte as in runs 16 and 17 (the netlists, DEFs and GDS files have the same hashes).
It took 3 h 44 min (13,449 s), of which 2 h 54 min were the top's sign-off run, whose routing check ended last at 10,457 s.
Its last line was ``5 passed, 2 failed``: the own checks failed on flat shift-mode hold and the hand-off on the top's own view at the PHY.

Sign-off
--------

Both levels give ``SIGNOFF PASS`` in one run, for the first time.
The partition passes against the release bars, 27 checks, with setup +38.0 ps, hold +4.9 ps, 6.14 mW and a drop of 0.32%.
The top passes 28 checks, with lock, frozen, antenna, rebuilt, faults and record not applicable (the clone has no locked limits beside it, and the run records).
The gate-level check, which failed in run 17 on the SRAM model, now passes 24 of 24.
Every figure is that of run 17: setup +13.2 ps at SS, hold +10.2 ps at FF, drc 0, drop 0.89%, power 221.6 mW, mutants 29 of 30 (survivors 16 and 100) and coverage 100% of lines and branches.
The output of both runs is in runs/excerpts/ (lphy_lane_pair_signoff.txt and rugby_lphy_signoff.txt).

.. code-block:: text

   SIGNOFF PASS lphy_lane_pair: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  slack        42 of 42 items passed, 2438 s
   PASS  gatesim      24 of 24 items passed, 549 s
   PASS  routing      5 of 5 items passed, 10457 s
   SIGNOFF PASS rugby_lphy: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Step of make signoff
     - Run 17
     - Run 18
   * - sign-off, partition
     - PASS, 27 checks
     - PASS, 27 checks
   * - sign-off, top
     - FAIL on gatesim, 27 checks pass
     - PASS, 28 checks
   * - own checks
     - flat shift hold fails
     - flat shift hold fails
   * - simulations
     - pass
     - pass
   * - known-fault cases, own checks and simulations
     - not run
     - all fail as they must
   * - hand-off
     - passed, with a ``FAIL`` line from the view's PHY timing
     - fails on the view's PHY timing, the rest passes

Own checks and simulations
--------------------------

Every own check passes except flat shift-mode hold, -14.6 ps at SS and -103.4 ps at FF, as in run 17.
Flat func setup is +16.0 ps at SS, hold +6.6 ps at FF; rx_clk insertion over every sink 329.0 ps at SS and 183.7 ps at FF; capture spread 5.2 ps; the transmit window 22.0 ps at SS and 18.3 ps at FF; core_clk insertion 586.6 ps across the levels with 77.6 ps of skew; utilization 56.5% and channels 8.064 um.
The seven known faults of the own checks each fail their check with the line that only they give.
The scan shift simulation passes through all 3 partition chains and all 32 top chains (48,301 flops), the four-state run finds no unknown control output, and the transmit latency is 5 cycles in x16 and 5 and 6 for the halves of an x8 beat, reversed or not.
The five known faults of the simulations fail as they must, and the SRAM model reports its collision case.

Flat shift-mode hold by class
-----------------------------

The misses were sorted by where they start and end, in flat timing with the shift constraints on the databases of run 17, which this run rebuilt byte for byte, at FF (2,374 endpoints) and SS (98).
A receive-side register is one that the partition's ``scan_clk`` pin reaches through its lane's clock mux (30,144 in all).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints at FF
     - Worst at FF
     - Worst at SS
   * - ``rx_seed`` in the top's lane settings
     - receive scrambler state
     - 368
     - -103.4 ps
     - -3.5 ps
   * - ``rx_scramble`` in the top's lane settings
     - receive word register
     - 936
     - -94.4 ps
     - met
   * - ``phy_rx_data_N``, ``phy_rx_start_N``, ``phy_rx_valid_N``
     - capture registers
     - 1,056
     - -94.1 ps
     - -14.6 ps
   * - ``rx_enable`` in the top's lane settings
     - first stage of the enable synchronizer
     - 14
     - -75.7 ps
     - met

Every path ends on the functional D pin of a receive scan flop.
The inputs are timed against the top register nearest scan_clk's mean arrival (340.7 ps early at FF), and a capture register takes scan_clk at 467.0 ps late: 320 ps of it on the partition trunk, then the partition's scan_clk port buffer (24 ps), the lane's clock mux (40 ps) and the capture branch.
From the core clock mux to a partition's pin the trunk takes 238.1 ps early and 319.6 ps late at FF, so 81.5 ps of the gap is the spread between early and late delay on a path that launch and capture do not share.

The receive side's scan clock would have to arrive about 105 ps earlier at FF to close the worst class.
The paths that the receive side launches into the partition's core side set the other bound: the Gray pointers and the event requests into the first synchronizer stages have 78.8 ps of hold at FF (177.9 ps at SS), the elastic buffer's entries into ``out_data`` 113.8 ps, and the receive chains' ends at ``scan_out`` 121.5 ps.
An earlier scan clock alone therefore cannot close both ends at FF.
A fix needs both a receive scan clock some 105 to 110 ps earlier at FF, from a tap ahead of the core clock mux and a faster run than the inverter trunk, and about 40 ps of delay on the twenty synchronizer inputs in each partition, which are bounded only by their 800 ps maximum delay in func mode.
Neither was built in this run.

Hand-off
--------

``make handoff`` built the views of both levels, the pin order (3 and 35 rules hold), the PHY's view, the PHY timing of the routed netlist and the per-lane report (doc/lane_report.rst, unchanged from run 17 but for its header).
At the PHY's pins the routed netlist has transmit setup +1.2 ps at SS and +7.6 ps at FF, and receive hold +42.1 and +66.4 ps.
The step then fails, as it now must, on the top's own Liberty view in the PHY wrapper, which reads transmit setup at -31.3 ps at SS and -20.4 ps at FF.
Setup and hold move down together by 26 to 33 ps on every lane, the common-path credit between data and tx_fclk_N that a model cannot carry (Integration notes, section PHY view).
In run 17 the same figures were printed as ``FAIL`` lines while the step passed.

After the run
-------------

Commit 086a731 adds the bench test ``eb_held``, which holds three lanes with their elastic buffers empty and requires no ``EB_UNDERFLOW``, and stops lane 1's clock with an overflow report in flight at nine fixed points.
It catches partition mutants 94 and 18 in every run, where 94 had no test and 18 was caught on chance.
The interface now says when the deskew holds a lane (section Receive) and that a receive cycle without a word can fall inside a block, and the partition's bench list runs both retrain cases, as the top's does.
Sign-off's bench, coverage and mutant checks were run on that commit at both levels (``--only bench,coverage,mutants``, output folders of their own): bench 15 of 15 and coverage 3 of 3 at both, the partition's mutants caught 30 of 30 and 18 of 20 in control logic (survivors 100 and 101), the top's as before (survivors 16 and 100).
The output is in runs/excerpts/bench_tests_signoff.txt.
That commit is not covered by this run, whose bench it changes.

Not run or not met
------------------

- Flat shift-mode hold, in ``signoff/pending`` after three attempts.
- The top's own Liberty view, which reads transmit setup at the PHY 31.3 ps short at SS and 20.4 ps short at FF, in ``signoff/pending``.
- The bench of commit 086a731 has had sign-off's bench, coverage and mutant checks only, not a whole run.
