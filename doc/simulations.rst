Simulations
===========

Four short simulations cover what sign-off does not run for us: a scan shift through every chain of the stitched netlists, a four-state reset check of the RTL, the transmit latency measured on the netlists, and the main bench on the RTL with pointer synchronizers that settle a cycle late.
Each has a make target, and each has a known fault in tests/cases/ with a target that must see the check fail.
The simulator and its options are named only in tools/ (see the README there).

.. list-table::
   :header-rows: 1

   * - Target
     - Runs on
     - Fails when
   * - ``scan-shift-lphy_lane_pair``
     - the partition's netlist
     - a chain is broken, forks, loops, ends on another port, or shifts a length, polarity or pattern other than the netlist's own; a scan flop is on no chain
   * - ``scan-shift-rugby_lphy``
     - the top's netlist with the partition's netlist in ``u_pair_0`` to ``u_pair_7``
     - as above, for all 32 chains
   * - ``four-state``
     - the RTL of the top
     - a control output is unknown after the first core_clk edge of reset, or is high while core reset lasts
   * - ``tx-latency``
     - the top's netlist with the partition's
     - a beat leaves later than 8 cycles after it is accepted, a lane word is wrong or missing, or a control output is unknown
   * - ``settling``
     - the RTL of the top, with late write-pointer bits in every elastic buffer
     - the core reset test of ``tb/tb_rugby_lphy.sv`` fails in any of its seeds
   * - ``simulations``
     -
     - any of the five above
   * - ``simulation-cases``
     -
     - a known fault passes its check

The netlists are those of one stage at both levels, chosen by ``SIM_STAGE``: ``place`` (the default) or ``final`` once both levels are routed, as in ``make simulations SIM_STAGE=final``.
The targets depend on that stage's databases, so make rebuilds them first if their inputs have changed.
Every run leaves its file list and log in ``build/sims/`` and prints its result lines and its time.

Cell models
-----------

The netlists run on the kit's cell models with their timing left out, so every gate has zero delay.
The kit ships models of the RVT cells only. The LVT and SLVT cells behave the same, so the build makes their models from the RVT ones by name, in ``build/sims/cells/``.
In the same copy, every flop and latch output changes 10 ps after its clock.
In a zero-delay run a flop on a deeper branch of the clock tree would otherwise see its clock in the same time step as the new value of the flop before it, and the outcome would rest on the simulator's order of events.
The routed netlists, clock trees included, shift the same with and without this delay, so it is a guard, not a fix.
The clock gates and the clock muxes use the kit's models unchanged.

The deskew SRAMs take ``model/fakeregfile_64x64.sv``, except in the scan shift.
There their enables and addresses follow whatever the chains carry, and the model's check of a read and a write on one address would fire, so ``tb/scan_sram_stub.sv`` stands in (the SRAMs are not scanned).

Scan shift
----------

``tb/scan_chains.tcl`` first traces every chain in the netlist itself.
It starts at ``scan_in[k]``, follows buffers and inverters to the SI pin of the next scan flop, and goes on from that flop's QN until it reaches a scan output.
In the top it crosses each partition through the chain traced in the partition's netlist.
ASAP7's scan flops drive QN only, and stitching joins each QN to the next SI without an inverter, so every flop inverts.
A chain of odd length (counting the inverters of its port buffers) therefore delivers its input inverted, and the trace records that polarity.
The trace also fails on a scan flop that no chain holds and on a partition chain that no top chain passes.

The bench ``tb/tb_scan_shift.sv`` then holds ``scan_mode`` and ``scan_en`` high and shifts a pseudo-random pattern of its own into every ``scan_in`` on scan_clk, for the longest chain's length plus 256 cycles.
At the partition level ``core_clk`` is tied to scan_clk, since in the top it comes after the scan mux.
Every flop starts unknown, so ``scan_out[k]`` must stay unknown for exactly the traced length and then repeat the chain's own pattern, delayed by that length and with the traced polarity, to the last cycle.
When a chain fails, the bench says which ``scan_in`` its output carries instead.

Four-state reset check
----------------------

``tb/tb_four_state.sv`` runs the RTL of the top in four states from power-up.
Every input is known from time 0: the PHY side is idle, the link layer presents a data beat in every cycle, and scan is off.
core_clk runs at 1.000 ns and each rx_clk at 300 ppm off it, each lane at its own phase.
``core_rst_n`` and every ``rx_rst_n_N`` fall before the first clock edge and are held for exactly their minimum lengths from the interface's reset table (16 core_clk cycles, and for a receive reset also 8 edges of its rx_clk), then released.

From the first core_clk edge on, for 1,000 cycles, the bench samples a quarter cycle after each rising edge ``ll_tx_ready``, ``ll_tx_cfg_ready``, ``ll_rx_valid``, ``ll_rx_cfg``, every ``phy_tx_valid_N``, ``phy_tx_start_N`` and ``phy_tx_hdr_N``, and ``scan_out``, and ``tx_fclk_N`` in both halves of the cycle.
Any unknown or floating bit fails the run, and so does any of ``ll_tx_ready``, ``ll_tx_cfg_ready``, ``ll_rx_valid`` or ``phy_tx_valid_N`` high while core reset lasts, and a ``tx_fclk_N`` that is not core_clk inverted.

Every lane then sends EIEOS, SDS and data, so that receive comes up and aligns.
After that the bench sets ``scan_mode`` to 1 with ``scan_en`` at 0 and drives every ``rx_rst_n_N`` unknown for 24 scan_clk edges, and the same outputs must stay known.
This holds only because the top's copy of each receive reset in core_clk is held inactive in scan mode.

Transmit latency
----------------

``tb/tb_tx_latency.sv`` runs the top's netlist with the partition's at 64 GT/s.
After the same resets, the link layer presents numbered beats, and the next one after each accepted beat.
Each lane word of a beat carries a marker, the logical lane it is sent for and the beat's number.
The bench descrambles every data word at the lane pins with that lane's seed, reloaded at each EIEOS as the interface's scrambler section gives, and so knows the beat and half of every word.

Latency counts core_clk edges from the edge that accepts a beat (``ll_tx_valid`` and ``ll_tx_ready`` high) to the edge that launches its word at ``phy_tx_data_N``.
The run first measures x16 beats, then sets the SKP interval to 32 blocks, so that each later configuration beat waits for a gap at most 64 cycles, and steps CTRL through x8, x16 reversed and x8 reversed, measuring beats after each retrain.
Every x16 beat must reach all 16 lanes, and every x8 beat both halves on the active eight lanes and nothing on the others, in order and with no gap.
``make tx-latency-rtl`` runs the same bench on the RTL, for reference.

Settling of the elastic buffers
-------------------------------

Each elastic buffer brings its write pointer into core_clk through a 6-bit two-flop synchronizer, and the write side's open and running flags through synchronizers of their own.
After a reset of either side, the read side loads the synchronized write pointer once it sees the write side open and stopped.
A flop that samples a changing input can resolve a cycle later than its neighbours, so a pointer bit can arrive one cycle after the flag that says the pointer has stopped.
The read side therefore waits one more cycle after it first sees the write side stopped, and only then loads the pointer.
In the main bench every synchronizer takes exactly two cycles, so no test there depends on that wait.

``tb/settling_model.sv`` adds the late cycle.
It is bound into every elastic buffer, so it covers all 16 lanes, and it forces the output of the write-pointer synchronizer (``u_write_gray_sync``).
When a known bit of the synchronizer's first stage differs from the output, the output keeps the old value of that bit for one more read_clk cycle and then takes the new one.
Every such change is delayed, which is the worst case for the handshake, and no bit is held for two cycles or shows a value that its input never had.
For example, when the write pointer's Gray code steps from 0x18 to 0x19 in the edge in which writing stops, the read side sees ``write_running`` fall after two read_clk edges but bit 0 of the pointer after three.
The flag synchronizers and the read-pointer synchronizer into rx_clk keep their two cycles.
Late flags would only let the pointer arrive ahead of them, as in the main bench, and a late read pointer only makes the buffer look fuller to the write side.
The model reaches inside the design, so it has a file of its own, which the bench lists in ``designs/`` never name (sign-off's bench may not refer into the design).

``make settling`` runs ``tb/tb_rugby_lphy.sv`` on the RTL of the top with the model, with ``+test=core_reset`` for seeds 1 to 4, and prints one ``SETTLING`` line per seed.
It fails on any bench error, and also when the model reports other than 16 synchronizers or no held bit, so that a model that did not attach cannot pass.
The subtest that needs the model is ``core_reset_sds_word_held``.
Lane 1 stops its rx_clk just after it has taken the first data word after an SDS, and the core is reset while that clock is stopped.
The write side sees the read side's reset only through its own clock, so when the clock runs again it stores a few more words, the last of them in the edge in which writing stops.
Those words come from before the reset and must never be delivered.

The known fault ``settling_read_load_early.sed`` sets ``read_settled`` as soon as the read side sees the write side open, so the read side loads the pointer in the first cycle in which it sees the write side stopped (the partition's mutation check draws the same change as mutant 101).
The loaded pointer is then one step behind, and lane 1 delivers the last of those words after the reset.
``core_reset_sds_word_held`` must be the only subtest that fails, with an ``ll_rx`` beat that is wrong in lane 1's piece alone.
The same fault passes every test of the main bench without the model.

The model runs on the RTL only, and only the core reset test runs with it.
The receive reset test passes with the model on the sound RTL but does not see the known fault.
There the write side clears its pointer in the same edge in which it raises ``write_open``, and the read side waits a cycle after it first sees that flag in the known fault too.
Late flags, a late read pointer and late bits drawn at random are not modelled, and neither is metastability in the netlists.

Proofs on the receive path
--------------------------

Two of the top's mutants change nothing that a bench at the ports can see, so they are answered by proofs in ``formal/`` instead (``make proofs``, ``make proof-cases`` and ``make proof-entry-window``).
The proofs run on the RTL with the open formal tools, SymbiYosys with ABC's PDR and BMC and Yices.

Mutant 104 takes the lane reset away from ``typed_valid`` in one receive lane.
``rx_lane_reset_miter.sv`` puts ``lphy_rx_lane`` beside a copy with that change and asserts that ``enabled``, ``lane_up``, ``word_valid`` and ``word_marker`` are equal at every edge, and ``word_data`` whenever ``word_valid`` is 1, since the elastic buffer stores nothing else.
The copies differ only in the cycle after the first edge of a reset, where the copy's descrambler may step or reload once more, and the lane is then down and not armed, so the next EIEOS reloads both before an SDS can bring the lane up.
PDR proves this with no depth limit in about 5 seconds, with an inductive invariant that says so.
It assumes that a lane reset is low for at least two edges, and ``reset_low_run.sv`` proves that of the reset synchronizer for any input pulse.
A cover reaches a data word after a reset in 7 steps, so the assumption leaves traffic to compare.
The known faults fail as they must: with single-edge resets allowed the miter fails at ``lane_up`` in 5 steps (the copy arms on an EIEOS typed during the reset), and a one-stage synchronizer fails ``reset_low_run`` in 3 steps.
The proof stops at the receive lane's outputs.
That the elastic buffer ignores ``word_data`` without ``word_valid`` is read from its RTL and not proven, and scan_en is taken as 0, as in func mode.

Mutant 16 clocks the write gate of entry 17 of one elastic buffer on the inverted rx_clk.
The gate's enable and the entry's data change only at rising edges, so the entry takes the same word half a cycle early, and the outputs can only differ if the read side takes entry 17 while its write is selected.
``entry_write_window.sv`` asserts that this never happens, on one elastic buffer with its reset synchronizers and inputs launched as the lane and the top launch them.
This is a bounded check only: both clocks have the same period, with rising edges together (task ``coincident``) or half a period apart (``half_period``), from a zero state, to a depth of 105 steps (about 52 cycles).
The known fault, a buffer that ignores full, fails at step 101.
The ±300 ppm slip between the clocks is left out, and with free clocks the unbounded search did not finish.

Survivors in the deskew's realignment
-------------------------------------

Two more of the top's mutants survive, in the deskew control's realignment, and we found no input at the ports that tells them from the design. Both are argued from the RTL, without a proof.

Mutant 0 holds ``realign`` at 1 in ``discard_late``, so the control can send ``skip_to_marker`` in a cycle in which the registered group counts still show lanes behind their markers but its current view does not.
With no step in flight that view differs only when the last late lanes have just reached their markers, so the control sends the step past the markers in the same cycle, or when receive is leaving alignment, so it sends ``skip_to_sds`` too.
A lane takes a skip and a step from one cycle together, and a lane at a marker does not discard, so every lane moves once, as in the design.
Beside ``skip_to_sds`` a lane discards up to its SDS marker either way.

Mutant 97 drops ``!leave`` from ``catch_up``, so in a cycle in which receive leaves alignment during a realignment the control sends one more step with ``hold_at_marker``.
That delivers one more beat of the old training, whole but for the waiting lanes' bytes, which the interface leaves undefined, inside the cycles in which it lets such beats end (Interface, section Receive).
The step is still in flight for three cycles after alignment is left, and a waiting lane that it did not move then looks as if it had moved, which can only hide its SDS marker and delay the next alignment by those cycles.

Known faults
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Case
     - Fault
     - Must show
   * - ``scan-shift-case``
     - ``scan_shift_crossed_outputs.sed``
     - the partition's chains 0 and 1 end on each other's scan output
     - the trace fails (chain 0 ends on ``scan_out[1]``), and the bench, given the sound netlist's chains, sees ``scan_in[1]`` at ``scan_out[0]``
   * - ``four-state-case``
     - ``four_state_core_reset_skipped.args``
     - core reset is never asserted
     - unknown control outputs
   * - ``four-state-scan-case``
     - ``four_state_rx_reset_unmasked.sed``
     - the lane settings' copy of ``rx_rst_n_N`` is not held in scan mode
     - unknown control outputs in the scan window (``ll_rx_valid`` first)
   * - ``tx-latency-case``
     - ``tx_latency_late_launch.sv``
     - four more register stages on every lane output of the top
     - 9 cycles in x16
   * - ``settling-case``
     - ``settling_read_load_early.sed``
     - the read side of each elastic buffer loads the write pointer without waiting for its bits to settle
     - ``core_reset_sds_word_held`` fails alone, with a beat wrong in lane 1's piece only
   * - ``proof-cases``
     - ``mutant_rx_typed_valid_reset.sed`` with single-edge lane resets allowed
     - the miter's assumption on the reset is dropped
     - a failed assertion on ``lane_up`` in 5 steps
   * - ``proof-cases``
     - ``reset_synchronizer_one_stage.sed``
     - the reset synchronizer has one stage
     - a failed assertion in ``reset_low_run`` in 3 steps
   * - ``proof-entry-window``
     - ``elastic_buffer_never_full.sed``
     - the elastic buffer ignores full
     - a failed assertion in ``entry_write_window`` at step 101

Results
-------

The runs below are those of run 21, the netlist runs on the routed netlists of both levels (``SIM_STAGE=final``), and the four-state and settling runs on the RTL.
The times are the wall times that each bench prints for the simulator alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - Scan shift, partition
     - chains 0 and 1 (receive lanes) 1,858 flops, chain 2 (core side) 592; all 4,308 scan flops on a chain, none inverted
     - 1 s
   * - Scan shift, top
     - chains 0 to 15: 1,858 flops, chains 16 to 23: 592, chains 24 to 30: 1,762, chain 31: 1,755 (inverted); all 14,089 top flops on a chain, 48,553 in all
     - 3 s
   * - Four-state, RTL
     - 0 unknown bits in 1,000 cycles, 15,600 lane words sent, receive up in 922 cycles; 0 unknown bits in 24 scan_clk edges with every ``rx_rst_n_N`` unknown
     - 1 s
   * - Transmit latency
     - x16 and x16 reversed: 5 cycles (256 beats each); x8 and x8 reversed: 5 cycles for the first half and 6 for the second (101 and 209 beats)
     - 10 s
   * - Settling, RTL
     - seeds 1 to 4: 11 of 11 subtests pass, 111,014 to 113,255 changed pointer bits held one cycle in 16 synchronizers
     - 2 s per seed
   * - Known faults
     - the six netlist, four-state, SRAM and settling cases fail as they must (``make simulation-cases``, which ``make signoff`` runs, here with ``SIM_STAGE=final``)
     - under a minute

The simulations are zero-delay, so they check connectivity and function, not timing.
The latency was measured at 64 GT/s only. At 32 GT/s the x8 second half takes 7 or 8 cycles by construction (Specification, section Latency), which no simulation here measures.
