Clean make signoff with the top's early and late views
======================================================

Run 19 is one ``make signoff SIGNOFF_JOBS=12`` in a fresh clone of commit 55e5073 with an empty build folder: both levels to GDS, the sign-off command on the partition against the release bars and on the top with ``--record``, the own checks, the simulations, the known-fault cases of both and the hand-off.
Against run 18 it has the bench test ``eb_held`` and both retrain cases in the partition's bench list (commit 086a731), and the top's early and late timing views (commit 55e5073).
The layouts came out byte for byte as in runs 16 to 18 (the top's synthesized netlist and both levels' routed netlists and GDS files have the same hashes), and ``make doc-picture`` drew the same pictures.
It took 3 h 42 min (13,328 s), most of it in the top's sign-off run, whose routing check ended last at 10,910 s into that run.
Its last line was ``6 passed, 1 failed``: only the own checks failed, on flat shift-mode hold, and make ended with status 1.

The top's timing view at the PHY
--------------------------------

In runs 17 and 18 the top's own Liberty view, timed in the PHY wrapper, read transmit setup at -31.3 ps at SS and -20.4 ps at FF, where the routed netlist read +1.2 and +7.6 ps.
Setup and hold moved down together by 26 to 33 ps on every lane.
The model's delay arcs are nominal, and the check derated each arc as a whole, so the core_clk trunk counted late in the data arc and early in the tx_fclk_N arc although both run through the same cells.
The netlist run credits that as clock reconvergence pessimism, here 30.4 ps on lane 0 at SS:

.. code-block:: text

    369.1  759.8 v u_lphy/u_pair_0/phy_tx_data_0[14] (lphy_lane_pair)
   ...
    30.4 1221.3   clock reconvergence pessimism

A Liberty view cannot carry a common path between two of its arcs.
The view now comes in early and late copies of each corner, which carry the 5% variation themselves and are read with ``-min`` and ``-max`` and no derate, as the PHY's own view already was.
``flow/common/view_variation.tcl``, sourced at the end of the view's session, reads the reconvergence credit of each lane's transmit setup and hold checks from the timer, takes the lesser, and divides it by the derate spread (0.10) to give the lane's shared path, 300 to 316 ps at SS and 255 to 268 ps at FF.
Each delay table of lane N's transmit outputs and ``tx_fclk_N`` then becomes shared + 0.95 (value - shared) in the early copy and shared + 1.05 (value - shared) in the late one, and every other delay table is scaled by 0.95 or 1.05 as a whole.
Setup and hold checks and transitions are left as written.
The cost is that the copies understate the trunk's variation on any other check of those outputs, which the integration notes state (section PHY view).

``make handoff`` in this run wrote the copies and timed the PHY wrapper with them.
Every figure now reads within 1.3 ps of the netlist run at both corners, transmit always a little below it, and the step passes.

.. code-block:: text

   worst transmit setup      0.2 ps, netlist 1.2 ps, lane 9, u_lphy/phy_tx_start_9 to u_phy/phy_tx_start_9
   PASS  PHY interface at SS on the view: least slack 0.2 ps, 0 of 64 figures beyond 5 ps of the netlist run
   worst transmit setup      6.5 ps, netlist 7.6 ps, lane 9, u_lphy/phy_tx_start_9 to u_phy/phy_tx_start_9
   PASS  PHY interface at FF on the view: least slack 6.5 ps, 0 of 64 figures beyond 5 ps of the netlist run

.. list-table::
   :header-rows: 1

   * - Worst over 16 lanes (ps)
     - Netlist
     - Nominal view, runs 17 and 18
     - Early and late views, run 19
   * - Transmit setup, SS
     - +1.2
     - -31.3
     - +0.2
   * - Transmit hold, SS
     - +174.8
     - +143.1
     - +173.5
   * - Transmit setup, FF
     - +7.6
     - -20.4
     - +6.5
   * - Transmit hold, FF
     - +248.5
     - +220.8
     - +247.6
   * - Receive hold, SS and FF
     - +42.1, +66.4
     - +42.1, +66.3
     - +42.1, +66.3

Receive was never affected, since its checks are the model's own setup and hold arcs, which the copies leave as written.
The check was seen to fail on the nominal views in runs 17 and 18, and with them the open row ``handoff_view_tx_setup_ps`` is gone from ``signoff/pending``.

Own checks and simulations
--------------------------

Both sign-off runs give the figures of run 18: the partition passes the release bars with 27 checks (setup +38.0 ps, hold +4.9 ps), and the top passes 28 checks (setup +13.2 ps, hold +10.2 ps, gatesim 24 of 24, drc 0, drop 0.89%, 221.6 mW).
The partition's mutation check, now with ``eb_held``, catches 30 of 30 in the draw of all and 18 of 20 in the control draw, so 94 and 18 no longer survive; the survivors are 100 and 101.
The top's are 16 and 100, as before.
The output of both runs is in runs/excerpts/ (lphy_lane_pair_signoff.txt and rugby_lphy_signoff.txt).

Every own check passes except flat shift-mode hold, -14.6 ps at SS and -103.4 ps at FF, the same paths as in run 18 (section Flat shift-mode hold by class of its record).
That miss has had its three attempts (runs 13, 14 and 16) and stays in ``signoff/pending``, so the design is not signed off.
The simulations pass, and the seven known faults of the own checks and five of the simulations fail as they must.

Tests after the run
-------------------

Commit 892fa39, after the run started, adds the settling simulation and its known fault, and the bench subtest ``core_reset_sds_word_held`` in ``+test=core_reset``.
Partition mutant 101 loads the elastic buffer's read pointer a cycle early after a core reset, without the wait that lets the pointer's bits settle.
With ideal synchronizers the pointer that it loads is the same, so no bench sees it, and sign-off's bench may not reach into the design to model anything else.
``make settling`` runs the core reset test with every changed write-pointer bit shown a cycle late, bound in from ``tb/settling_model.sv``: seeds 1 to 4 pass on the RTL, and the known fault ``settling_read_load_early.sed``, which is mutant 101's change, fails with a beat wrong in lane 1's piece alone.
Mutant 101 therefore still survives in sign-off's mutation check, and is caught only by the project's settling simulation.
Partition mutant 100 changes the transmit scrambler's enable between EIEOS blocks.
A one-off comparison in a scratch folder, whose harness is not in the repository, ran the mutant beside the design over 376,000 lane cycles in five tests and found them different only in lane words with ``phy_tx_valid_N`` low, where the interface now states that ``phy_tx_data_N`` is not defined (commit e40deb0). The mutant is therefore equivalent at every defined output of those tests, though not proven so.
Sign-off's design, bench, coverage and mutant checks (``--only``, output folders of their own, three jobs) pass at commit ebac1ce on both levels: design 14 of 14, bench 15 of 15, coverage 3 of 3, partition mutants 30 of 30 in the draw of all and 18 of 20 in the control draw (survivors 100 and 101), the top's 29 of 30 and 19 of 20 (survivors 16 and 100).
No whole ``make signoff`` covers that commit.
