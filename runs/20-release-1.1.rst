Release 1.1: shift mode timed as the scan cells define it
=========================================================

Run 20 is one ``make signoff SIGNOFF_JOBS=12`` in a fresh clone of commit c4ea0fc with an empty build folder: both levels to GDS, the sign-off command on each against the release bars, the own checks, the simulations, the known-fault cases of both and the hand-off.
Commit c4ea0fc is release 1.1.
Against run 19 it times flat shift mode with the scan cells' conditional checks, adds the own checks ``shift_arcs`` and ``scan_enable`` with three known faults, and adds the capture pulse report, and it is the first whole run over the settling simulation and the bench subtest ``core_reset_sds_word_held`` (commit 892fa39).
The layouts came out byte for byte as in runs 16 to 19 (the top's synthesized netlist and both levels' routed netlists, SPEF and GDS files have the same hashes as run 19's), and ``make doc-picture`` drew the same pictures, so the per-lane report of run 19 stands.
It took 3 h 51 min (13,882 s), most of it in the top's sign-off run, whose routing check ended last at 10,108 s into that run.
Its last line was ``7 passed, 0 failed``.

Shift mode
----------

In runs 13 to 19 flat shift-mode timing failed hold on the functional D pins of the receive scan flops, -14.6 ps at SS and -103.4 ps at FF in run 19, 2,374 endpoints at FF.
Three attempts at the clocks (runs 13, 14 and 16) did not close it, and run 18's record sorts it by class.
Every one of those endpoints was a D pin, and the cell does not use D in shift mode: with SE at 1 its next state is SI.
The scan flops' Liberty gives the setup and hold checks on D once for each value of SI under ``!SE`` and once more with no condition, as a default for a timer that cannot evaluate conditions, and the clock gates do the same for their enable under ``!SE``.
The flat timing kept the defaults, so it timed every D pin against scan_clk.

``flat_timing.tcl`` now sets ``sta_cond_default_arcs_enabled`` to 0 in shift mode before it reads the design, so the timer uses a cell's conditional arcs where it has them and drops the default.
The condition comes from SE's value, which case analysis sets from ``scan_en``, so a flop whose SE is not held at 1 keeps its D checks.
Func mode is left as it was, since there SE is held at 0 and the D checks apply.

``shift_arcs.tcl`` counts what this changes.
On run 19's layouts, at both corners, only the D pins of scan flops and the enables of the clock gates drop out:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, default
     - Setup, conditional
     - Hold, default
     - Hold, conditional
   * - Scan flop (SDFH), D
     - 48,269
     - 16
     - 48,253
     - 0
   * - Scan flop (SDFH), SI
     - 48,301
     - 48,301
     - 48,301
     - 48,301
   * - Clock gate (ICG), ENA
     - 416
     - 0
     - 416
     - 0
   * - Other flops, SRAM inputs and output ports
     - 3,503
     - 3,503
     - 3,453
     - 3,453
   * - All
     - 100,489
     - 51,820
     - 100,423
     - 51,754

The 16 D pins that keep a setup figure are the first stages of the top's ``rx_rst_n`` synchronizers, which keep only the resets' 1000 ps maximum delay.
On the endpoints that keep their checks, the largest change in slack is 0.9 ps at FF and 1.4 ps at SS, on SI pins, from the combinational cells' conditional delay arcs.
The timer also lists 2,408 unloaded full-adder carry outputs as endpoints, with the slack of what runs through them, and the check leaves them out.
No SI pin, clock gate or scan output fails in shift mode, so nothing had to be fixed.

``scan_enable.tcl`` traces the SE pin of every scan flop and clock gate back through both routed netlists, 48,717 pins on 2,564 nets.
Each must reach the ``scan_en`` port through buffers and inverters alone and take ``scan_en``'s value with it at 0 and at 1.
The first version allowed buffers only and failed on every pin, because the resizer buffers ``scan_en`` with inverter pairs (``rebuffer148`` is an INVx4); the check now allows inverters where the value follows.
Three known faults show the checks failing:

.. code-block:: text

   FAIL  scan_enable    1 SE pins that do not follow scan_en through buffers and inverter pairs, such as u_pair_4/u_rx_lane_0.capture_data[34]$_DFF_P_/SE from {{phy_rx_data_8[34]}} ...
   FAIL  hold           -93.3 ps  at least 0.0 ps  phy_rx_data_8[34] to u_pair_4/u_rx_lane_0.capture_data[34]$_DFF_P_/D
   FAIL  checks_changed 2 changes other than scan flops' D pins and clock gates' enables under SE at 1: setup on 1 SDFH SI pins, such as u_pair_4/u_rx_lane_0.capture_data[34]$_DFF_P_/SI ...

Flat shift timing now passes:

.. list-table::
   :header-rows: 1

   * - Flat shift timing
     - SS
     - FF
   * - Worst hold, default checks (run 19)
     - -14.6 ps
     - -103.4 ps
   * - Worst hold, conditional checks (run 20)
     - +34.8 ps
     - +8.4 ps
   * - Worst setup (run 20)
     - +302.2 ps
     - +628.2 ps

Its two rows are gone from ``signoff/pending``, which now holds nothing, so both levels run against the release bars.

Capture pulse
-------------

The paths that failed in shift mode are real in a stuck-at capture pulse (``scan_mode`` 1, ``scan_en`` 0, one scan_clk pulse), which is not one of the block's modes.
``make capture-pulse`` times it flat at SS and FF with the shift constraints and ``scan_en`` at 0, with the conditional checks, so each scan flop is checked on D and not on SI, and it reports hold by class without judging it.
The PHY and link-layer inputs keep their shift input delays, and a tester normally holds them steady across the pulse.

On run 20's layouts hold fails on 2,374 endpoints at FF (worst -103.4 ps) and 90 at SS (worst -13.2 ps), all on receive registers:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Failing at FF
     - Worst at FF
     - Worst at SS
   * - ``rx_seed`` in the top's lane settings
     - receive scrambler state
     - 368 of 368
     - -103.4 ps
     - -3.5 ps (2 endpoints)
   * - ``rx_scramble`` in the lane settings
     - receive word register
     - 936 of 1,024
     - -94.4 ps
     - +10.5 ps
   * - ``rx_enable`` in the lane settings
     - first stage of the enable synchronizer
     - 14 of 16
     - -75.7 ps
     - +47.8 ps
   * - ``phy_rx_*`` inputs
     - capture registers
     - 1,056 of 1,056
     - -93.3 ps
     - -13.2 ps (88 endpoints)

Every other class passes, at FF with at least +12.7 ps (the top and the partitions' core sides).
With the 400 lane-setting registers and the 1,088 PHY inputs held, no endpoint fails (worst +12.7 ps at FF and +51.6 ps at SS).
Setup has at least 6,626.5 ps over register paths at FF.

The integration notes (section Capture pulse) say what pattern generation must do about each class.

Mutant survivors
----------------

The top's survivors 16 and 100 of runs 14 to 19 remain in sign-off's mutation check, which the release bars allow (29 of 30, 19 of 20 in control logic).
Neither changes anything that the interface defines at the ports in func mode, so no bench test can kill it, and each now has a proof in ``formal/`` (Simulations, section Proofs on the receive path).

* Mutant 100 (the lane reset taken away from ``typed_valid`` in ``u_pair_7.u_rx_lane_1``) is proven equivalent at the receive lane's outputs with no depth limit: ``make proofs`` passes ``rx_lane_reset`` in 4 s and ``reset_low_run``, the reset synchronizer's property that the first assumes, in 1 s, and the cover reaches a data word after a reset in 7 steps. ``make proof-cases`` fails both known faults as it must (``lane_up`` at step 5, the one-stage synchronizer at step 3). That the elastic buffer ignores ``word_data`` without ``word_valid`` is read from its RTL, not proven.
* Mutant 16 (entry 17's write gate on the inverted rx_clk) is checked only to a bound: ``make proof-entry-window`` shows that the read side never takes entry 17 while its write is selected, to 105 steps (about 52 cycles) from a zero state with both clocks of one period, with rising edges together (719 s) and half a period apart (1,709 s), and the known fault, a buffer that ignores full, fails at step 101. The clocks' ±300 ppm slip is not covered; with free clocks an unbounded search stopped at frame 16 and a bounded one is described below.

These ran at commits 0e28507 and 2d420b6, after the release commit, and are not part of ``make signoff``.
A bounded check of one elastic buffer with free-running clocks, in a harness that is not in the repository, found a possible fault at step 60: two single-cycle disables of a lane about seven rx_clk cycles apart, the second of which the read side misses because core_clk has no edge in that rx_clk cycle, so the read side keeps its grant while the write pointer is cleared and reads ahead of it.
No simulation has shown it, and it is listed as a known weakness in the README and the integration notes.

Warnings in the logs
--------------------

The warnings of every synthesis, layout, own-check and hand-off log are now sorted into classes by ``tools/log_warnings.py``, whose table in tools/README.rst gives each class's count by stage and why it stands; ``make log-warnings`` fails on a warning of no class or a changed count, and ``make log-warnings-case`` shows it failing.
Run 20's synthesis and layout counts are those of run 19 (141 lines at the partition, 252 at the top), and the checks and hand-off hold 222, with the new shift-mode sessions' ``STA-7715``: the router's timer keeps an unconditional arc that alone joins two pins, where OpenSTA 3.1.0 drops it with the same setting and then finds no path through an ``AO21x1``.
None of the warnings points at a fault of the layouts.
While reading the deskew's power-up warning (``FLOW-064`` on ``marker_skip_taken``), a fault in the ``SKEW_N`` read was found: in the three cycles before an alignment's first beat reaches ``ll_rx``, a read returns the new lane age against the previous alignment's largest age, or x after power-up, since the largest age has no reset and is ready only with the first beat. It is listed as a known weakness; the RTL is unchanged.

Sign-off
--------

Both levels pass against the release bars, ``signoff/pending`` being empty:

.. code-block:: text

   SIGNOFF PASS lphy_lane_pair: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rugby_lphy: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top now runs the record check too (20 of 20 figures within 2% of runs/signoff.csv), since ``--release`` compares where run 19's ``--record`` wrote.
The figures are those of run 19: partition setup +38.0 ps and hold +4.9 ps; top setup +13.2 ps, hold +10.2 ps, gatesim 24 of 24, drc 0, drop 0.89%, 221.6 mW, coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20 in control logic at the top and 30 of 30 and 18 of 20 in the partition (survivors 100 and 101, as in run 19).
The output of both runs is in runs/excerpts/.

All 19 own checks pass, and the 10 known faults of the own checks and the 5 of the simulations fail as they must.
The settling simulation passes seeds 1 to 4 (11 subtests each, 16 write-pointer synchronizers, about 112,000 changed bits held a cycle), and its known fault fails ``core_reset_sds_word_held`` alone, so this is the first whole run over commit 892fa39.
The hand-off passes, with the top's early and late views within 1.3 ps of the netlist at the PHY's pins (transmit setup +0.2 ps at SS, +6.5 ps at FF).

Not run or not met
------------------

- The capture pulse misses hold as above. It is a report and not a target, and pattern generation must keep the lane settings and the PHY inputs steady across it (Integration notes, section Capture pulse). That rule was read from the RTL and has not been tried in pattern generation.
- Top mutant 16 is checked only to 105 steps at equal clock periods; partition mutant 101 survives sign-off and is caught by ``make settling-case``, and partition mutant 100 differs only on undefined idle data.
- The possible elastic-buffer fault on two short disables and the ``SKEW_N`` read before an alignment's first beat are not fixed.
- The known fault of the shift-arcs check wrote its table over the check's own at SS in this run; ``make own-check-shift-arcs-SS`` was run again on the run's build to restore it, and commit fc38430 gives the cases a report folder of their own.
- The capture pulse report and ``make doc-picture`` were run on the run's build after it ended, at the release commit.
