Clean make signoff, release 1.0
===============================

Run 17 is one ``make signoff SIGNOFF_JOBS=12`` in a fresh clone of commit bb2fda1 with an empty build folder: both levels to GDS, the sign-off command on the partition against the release bars and on the top with ``--record``, then the own checks, the simulations and the hand-off.
Before the top's sign-off began, the clone was brought to commit 912c155, which removes the top's drop row from ``signoff/pending`` after run 16's drop check and changes nothing that the run builds or reads otherwise.
The layouts of both levels came out byte for byte as in run 16 (the netlists and DEFs have the same hashes).
It took 3 h 37 min (13,019 s): about 17 minutes for the partition's build and its sign-off run, 8 for the top's build, 2 h 58 min for the top's sign-off run, whose routing check ended last at 10,713 s, and 14 minutes for the own checks, the simulations and the hand-off.
Its last line was ``3 passed, 2 failed``: the top's sign-off and the own checks failed.
Release 1.0 is commit 912c155.

Sign-off
--------

The partition gives ``SIGNOFF PASS`` against the release bars, 27 checks, with setup +38.0 ps and hold +4.9 ps, 6.14 mW and a drop of 0.32%.

The top gives ``SIGNOFF FAIL``: 27 checks pass and gatesim fails, with lock, frozen, antenna, rebuilt, faults and record not applicable (the clone has no locked limits beside it, and the run records).
Slack passes in both modes at all three corners (setup +13.2 ps at SS, hold +10.2 ps at FF), as do drc (0 violations), lvs, routing, the drop (0.89%), power (221.6 mW), levels, both die-area goals, coverage (100% of lines and branches) and mutants (29 of 30, 19 of 20 in control logic, survivors 16 and 100 as in run 16).
The sign-off command's output of both runs is in runs/excerpts/ (lphy_lane_pair_signoff.txt and rugby_lphy_signoff.txt), and its figures in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Sign-off item, top
     - Run 14
     - Run 17
   * - setup, func SS
     - -29.5 ps
     - +13.2 ps
   * - hold, FF
     - +4.9 ps
     - +10.2 ps
   * - drop, VSS and VDD
     - 1.22% and within 1%
     - 0.89% and 0.88%
   * - power
     - 217.7 mW
     - 221.6 mW
   * - gatesim
     - 24 of 24
     - 12 of 24 (the SRAM model's power-up check, below)


The gate-level failure
----------------------

Every gate-level test of the routed top failed with one of sign-off's random power-up states (``+verilator+rand+reset+2``), at 2 ns, on the deskew SRAM model's check of a read and a write of one address at one edge (lane 8, address 21); the constant and the first random state passed.
The model starts its check after the first edge at which both ports are idle, since before reset has acted the enables come from flops in any state.
One idle edge proves nothing here: the top's reset reaches the deskew lanes' enable flops one edge after its synchronizer, so in this power-up state both ports were idle by chance at the first edge and both enabled at the second, still before reset.
Nothing in the design is wrong, and the RTL simulations and run 14's gate-level run, with other states, did not meet the case.
The model now starts its check after eight edges in a row with both ports idle, which the minimum core reset of 16 cycles gives (commit 4bd3390), and ``make sram-model-case`` shows that it still reports a collision after reset (commit 042a012).
On run 17's layout, sign-off's bench and gate-level checks then pass, 15 of 15 and 24 of 24 (``signoff run signoff/rugby_lphy.toml --only bench,gatesim -j 3``, an output folder of its own); the rest of the top's checks were not run again, since the model is read only by the simulations.

Own checks and simulations
--------------------------

Every own check passes except flat shift-mode hold, -14.6 ps at SS and -103.4 ps at FF (run 16, section Flat shift-mode hold, a third attempt worked through).
Flat func setup is +16.0 ps at SS and +17.8 ps at FF, hold +6.6 ps; rx_clk insertion over every sink 329.0 ps at SS and 183.7 ps at FF; capture spread 5.2 ps; the transmit window 22.0 ps at SS and 18.3 ps at FF; core_clk insertion 586.6 ps across the levels with 77.6 ps of skew, 24.4 ps in a partition; utilization 56.5% and channels 8.064 um.
The scan shift simulation passes through all 3 partition chains and all 32 top chains (48,301 flops), the four-state run finds no unknown control output in 1,000 edges nor in the 24 scan_clk edges with every ``rx_rst_n_N`` unknown, and the transmit latency is 5 cycles in x16 and x16 reversed and 5 and 6 for the halves of an x8 beat, reversed or not.


Hand-off
--------

``make handoff`` built the views of both levels (GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, the constraints of both modes and the pin order, whose 3 and 35 order rules hold), the PHY's view and its timing, the top's own view in the PHY wrapper, and the per-lane report, committed as doc/lane_report.rst.
At the PHY's pins the routed netlist has transmit setup +1.2 ps at SS and +7.6 ps at FF, receive hold +42.1 and +66.4 ps; the top's own Liberty view reads transmit setup 31.3 ps short at SS and 20.4 ps short at FF, the common-path credit that a model cannot carry (Integration notes, section PHY view).
The figures are those of run 16's layout, which this run rebuilt byte for byte.


Not run or not met
------------------

- Flat shift-mode hold, in ``signoff/pending`` after three attempts.
- The top's gate-level check, failed in this run on the SRAM model and passed after the model fix on the same layout, outside the run.
- Partition mutant 94 has no test, and partition 18 is caught only on chance, in ten tries.
- The known-fault cases of the simulations and own checks are not part of ``make signoff``; the simulations' cases were run on run 16's netlists (``make simulation-cases``), which this run rebuilt byte for byte.

